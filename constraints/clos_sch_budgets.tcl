# Core-clock period and port budgets of each speed grade, in ps

# The grade is a Tcl variable set before this file, else the environment's GRADE, else the product.
# The neighbours keep the product's share of the period at 1 GHz: half on the north edge, 40% on the
# south edge and 55% on the pass-through. The reset pins' bound is our own and stays 555 ps.
# Asynchronous crossings are bounded by one core period.
set grade_budgets {
    900mhz {period 1111 north 555 south 445 pass 610 reset 555 crossing 1111}
    1ghz   {period 1000 north 500 south 400 pass 550 reset 555 crossing 1000}
}

if {![info exists grade]} {
    set grade 900mhz
    if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
        set grade $::env(GRADE)
    }
}
if {![dict exists $grade_budgets $grade]} {
    error "unknown speed grade '$grade', expected one of [dict keys $grade_budgets]"
}
set budget [dict get $grade_budgets $grade]

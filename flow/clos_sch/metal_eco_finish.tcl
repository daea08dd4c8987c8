# clos_sch metal-only ECO finish: the routed database, DEF and netlist

source [file join [file dirname [info script]] setup.tcl]
set metal_dir [setting METAL_DIR $build_dir/metal_eco]

# Fill was never taken out, so the routed database is written as it is, with its supply pins
# connected once more as the ECO's finish does.
read_db $metal_dir/8_metal_routed.odb
global_connect
write_db $metal_dir/8_metal.odb
write_def $metal_dir/8_metal.def
write_verilog $metal_dir/8_metal.v

# clos_sch synthesized netlist, flattened to JSON for the metal-only ECO's comparison (Yosys)

yosys -import

# Standard cells stay unknown to Yosys, and the comparison takes their pin directions from the LEFs.
read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
read_verilog $::env(NETLIST)
hierarchy -top clos_sch
flatten
write_json $::env(NETLIST_JSON)

read_json build/synth/prach_top.json
rename prach_top prach_top_gates
write_verilog -noattr build/netlist/prach_top_gates.v

yosys -import

set build build/synth
set sources [concat \
  [lsort [glob -nocomplain rtl/fpga/lib/*.v]] \
  [lsort [glob -nocomplain rtl/common/*.v]] \
  [lsort [glob -nocomplain rtl/core/*.v]] \
  [lsort [glob -nocomplain rtl/link/*.v rtl/bridge/*.v rtl/host/*.v rtl/eth/*.v]] \
  [lsort [glob -nocomplain rtl/fpga/*.v]]]

# READ
foreach file $sources { read_verilog -defer $file }
hierarchy -top prach_top

# SYNTHESIS
synth_ecp5 -top prach_top -nowidelut -run :map_ram
script flow/narrow_rom.ys
synth_ecp5 -top prach_top -nowidelut -json $build/prach_top.json -run map_ram:
tee -o $build/utilization.txt stat

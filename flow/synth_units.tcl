yosys -import

set sources [concat \
  [lsort [glob -nocomplain rtl/fpga/lib/*.v]] \
  [lsort [glob -nocomplain rtl/common/*.v]] \
  [lsort [glob -nocomplain rtl/core/*.v]] \
  [lsort [glob -nocomplain rtl/link/*.v rtl/bridge/*.v rtl/host/*.v rtl/eth/*.v]] \
  [lsort [glob -nocomplain rtl/fpga/*.v]]]

# READ
foreach file $sources { read_verilog -defer $file }
hierarchy -top prach_top

# SYNTHESIS, HIERARCHY KEPT FOR THE PER-UNIT FIGURES
synth_ecp5 -top prach_top -nowidelut -noflatten -run :map_ram
script flow/narrow_rom.ys
synth_ecp5 -top prach_top -nowidelut -noflatten -run map_ram:
tee -o build/synth_hier/units.txt stat -top prach_top

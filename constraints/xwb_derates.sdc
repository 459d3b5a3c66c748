# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they get twice the derate. The slice's sessions and
# flat timing load their Liberty; the top's own sessions see the slices as blocks and skip this.
foreach sram {fakeram_256x128 fakeram7_64x256} {
  set sram_cells [get_lib_cells -quiet */$sram]
  if {[llength $sram_cells] > 0} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
  }
}

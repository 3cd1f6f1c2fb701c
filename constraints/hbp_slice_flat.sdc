# Slice constraints for flat timing

# Derate the partitions' SRAMs by 10% each way, since their Liberty is a typical view only
# Read this after the mode's constraints wherever the partitions' netlists are
# loaded in place of their timing views, which carry the derate already.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

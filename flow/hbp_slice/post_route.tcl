# Slice hook after detailed routing

# Speed up the input buffers that feed partition pins
# Such an input passes only its port buffer in the top, so the repair has
# nothing to resize there, and the budget and the partition's own setup leave
# it a few picoseconds. Sign-off's own extraction took 8.5 ps from one
# (w_wdone_ready into the scheduler, +7.7 ps here and -0.8 ps in sign-off), so
# each of these buffers takes the SLVT cell of the same footprint and pins.
set fast_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match input_buffer_* [$inst getName]] } {
    continue
  }
  set to_partition 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
      set to_partition 1
    }
  }
  if { $to_partition } {
    $inst swapMaster $fast_master
    incr swapped
  }
}
puts "route: $swapped input buffers into partition pins moved to BUFx4f_ASAP7_75t_SL"

# Mend the last timing misses on the routed layout
# Hold buffers put in on the global routes for the fast corner can cost setup
# at the slow corner once the wires are routed: the first routed slice missed
# setup by 39 ps on AXI4-Lite paths into core clock registers, each carrying
# about 25 such buffers. The repair keeps the same setup margin, and 5 ps of
# hold.
set ::env(ROUTED_SETUP_MARGIN) 15
set ::env(ROUTED_HOLD_MARGIN) 5
source $::env(ROUTED_REPAIR_HOOK)

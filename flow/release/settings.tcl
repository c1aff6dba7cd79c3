# Release 1.0's settings where they differ from the current ones, for the release build that the
# top's layout starts from (flow/flow.mk).
if {$level eq "frb_replay"} {
  # The SRAM clock level aimed 25 ps ahead of the registers' mean at FF.
  set sram_clock_corner ff
  set sram_clock_lead 25
}

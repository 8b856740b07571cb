# Hold repair to the margin, by laypnr. Its repair also pads ends that meet the hold margin
# narrowly, to keep slack in hand (973 cells for 12 failing ends in one ECO); with
# -hold_missed_only it pads only the ends that miss the margin. Every repair_timing of the
# stages that source this file gets the option, the flow's repair_timing_helper included.
if {[info commands stock_repair_timing] eq ""} {
  rename repair_timing stock_repair_timing
  proc repair_timing {args} {
    if {"-recover_power" in $args} {
      return [stock_repair_timing {*}$args]
    }
    return [stock_repair_timing {*}$args -hold_missed_only]
  }
}

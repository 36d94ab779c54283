# Margins of the repair after global routing

# The repair after global routing judges the design on global-route
# parasitics. On the routed slice of run slice-balanced-1, sign-off's
# extraction then found setup 14.2 ps worse than that repair left it (+2.4 to
# -11.8 ps at SS), hold 15.9 ps worse (its 10 ps margin to -5.9 ps at FF) and
# slews up to 15% over the limit that the repair had met (367 ps against
# 320 ps) (runs: Balanced clock tree). GRT_SETUP_MARGIN (ps),
# GRT_HOLD_MARGIN (ps), GRT_SLEW_MARGIN and GRT_CAP_MARGIN (% of the limit)
# set the flow's margins for this stage alone; the flow clears
# HOLD_SLACK_MARGIN in later stages, and the tree stage keeps its own.
foreach {own flow} {GRT_SETUP_MARGIN SETUP_SLACK_MARGIN GRT_HOLD_MARGIN HOLD_SLACK_MARGIN
                    GRT_SLEW_MARGIN SLEW_MARGIN GRT_CAP_MARGIN CAP_MARGIN} {
  if { [info exists ::env($own)] && $::env($own) != "" } {
    set ::env($flow) $::env($own)
    utl::info FLW 795 "$flow = $::env($own) for the repair after global routing."
  }
}

# fft_top's constraints resolved as its own sign-off reads them, for the flat run

# The port budgets count from the mean clock arrival at the top's registers, and at_mean_arrival
# finds that register in the session that reads the SDC. In a flat session it would average the
# lanes' registers as well and move every port budget, so we read the SDC here, with the lanes as
# abstracts, and hand the flat run the result with its reference pins written out.
source flow/common/load.tcl
set ::env(SIGNOFF_MODE) $::env(MODE)
read_db $::env(TOP_DB)
read_liberty $::env(LANE_VIEWS)/fft_lane_$corner.lib
read_spef $::env(TOP_SPEF)

set ::clock_tree_built 1
read_constraints constraints/fft_top/$::env(MODE).sdc $::env(OUT_DIR)/read_sdc.txt
write_sdc -no_timestamp $::env(OUT_DIR)/top.sdc

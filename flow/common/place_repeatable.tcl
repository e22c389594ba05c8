# Placement of a C0 level: the A0 placement script named by PLACE_SCRIPT, with optimize_mirroring left out

# On identical input, optimize_mirroring mirrored 9,935 cells of the C0 top in one run and 9,937 in
# another, and 16,339 against 16,340 of the A0 lane in release 1.0, while every step before it repeated.
# One cell's difference then changed the clock tree and the global route of the C0 top in the release
# run of c27ecf5 (runs/release_2_0.rst). Without the step the placement repeats, and the top's placed
# wire is 1.6% longer.
rename optimize_mirroring {}
proc optimize_mirroring {args} {
  puts "optimize_mirroring: left out, since its result varies between runs"
}
source $::env(PLACE_SCRIPT)

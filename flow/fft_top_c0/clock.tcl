# fft_top revision C0 clock tree and scan chain settings: A0's, with a shorter reach for port register clocks

source flow/fft_top/clock.tcl

# Port register clock sources
# A late group of port registers gets a buffer of its own at the registers,
# fed from a clock net within this reach. At A0's 120 um the det_* registers
# of the top with the 42,451-cell lane were fed from leaf nets whose drivers
# stood 115 um away, and the wire that the choice does not count left them
# 62 ps after the mean at SS.
set port_source_reach 50

# Clock routing layers
# On M4 the global router took the branch from the short leg to the channel
# registers at the column gap 575 um around the crowded channel for a 100 um
# span, which put 428 ps on one leaf and left the capture registers 380 ps
# late at SS. From M5 up the same net routes in 115 um.
set clock_routing_layers M5-M7

# Revision C0: the B0 RTL with the rebuilt lane units of rtl_c0/ in place

C0_RTL := build/c0/rtl
C0_SOURCES := $(shell find rtl_c0 -type f 2>/dev/null)

.PHONY: c0-rtl

c0-rtl: $(C0_RTL)/applied

# Each file under rtl_c0/ replaces the B0 file of the same path, or joins the copy. A files.f
# there replaces the level's list, and every list in the copy names the copy.
$(C0_RTL)/applied: $(ECO_RTL)/applied $(C0_SOURCES)
	rm -rf $(C0_RTL)
	mkdir -p $(dir $(C0_RTL))
	cp -r $(ECO_RTL) $(C0_RTL)
	rm -f $(C0_RTL)/applied
	cp -r rtl_c0/. $(C0_RTL)/
	sed -i 's|^rtl/|$(C0_RTL)/|; s|^$(ECO_RTL)/|$(C0_RTL)/|' $(C0_RTL)/*/files.f
	touch $@

-include flow/fft_lane_c0/lane.mk
-include flow/fft_top_c0/top.mk

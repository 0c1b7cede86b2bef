# SRAM clock taps made late

# Slow the buffers that drive the SRAM clock pins
# A late derate of 10 on these buffers alone moves the SRAM clock pins about
# a nanosecond later and leaves every register where it is, so the domain's
# skew with the SRAM pins fails while the registers' own skew passes.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
set sram_clock_pins [get_pins -of_objects $sram_cells -filter "lib_pin_name =~ ?_CLK"]
set sram_tap_drivers [get_pins -of_objects [get_nets -of_objects $sram_clock_pins] -filter "direction == output"]
set_timing_derate -late -clock -cell_delay 10.0 [get_cells -of_objects $sram_tap_drivers]

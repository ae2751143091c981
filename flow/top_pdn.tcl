# Top power grid: rails and M5 straps for the top's cells, M6 and M7 over the whole die, the lanes' M5
# supply pins and the memories' M4 pins joined from above

source flow/setup.tcl
load_design

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name top -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 every 5.4 um: at 10.8 um the rails east of the memories, where the straps are cut, ran up to 10 um to
# the first strap, and a clock buffer at a row's end dropped 2.3%
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
# The twiddle memory is only 6 um tall: this offset puts a whole pair of M6 straps across it, where the
# pair at offset 2.0 left its VSS strap on the memory's lower edge with no via down to M5.
# M6 and M7 stand 5.4 um apart, so that every memory has several pairs of each over it; at 10.8 and
# 21.6 um the memories' current ran far on M6 to the nearest M7.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 4.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default M6 to M7 vias stand too close for the kit's V6 spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# lanes: their M5 straps are their supply pins, reached from the top's M6
define_pdn_grid -name lanes -macro -cells acq_lane -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M5 M6}

# memories: dense M5 straps over their M4 pins
# Each memory's current enters its grid at one place, and its M4 pins are only 0.096 um wide, so with
# straps 5.4 um apart the pins alone dropped 35 mV. Wide straps every 0.864 um keep the current on the
# pins short. The memories get no M6 of their own: pdngen then cuts the top's M6 over them.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_64x64 fakeram7_64x28} \
    -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.216 -pitch 0.864 -offset 0.2
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

save_stage 2_pdn

# Top power grid

# Connect every supply pin, the banks' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and straps as in the bank, then M7 straps over the whole die
# under the M8 and M9 mesh, which holds the top's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 at 10.8 um, the M7 pitch. At 21.6 um the banks' supply pins
# dropped 1.95% at four ways (1.29% at two), most of it along the resistive
# M8 straps between the M9 straps; at half the pitch each run is half as
# long and twice as many run side by side.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen's default, which breaks the
# deck's cut spacing on ASAP7
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land the M7 straps on the banks' M6 supply pins
define_pdn_grid -name bank -voltage_domains CORE -macro -cells scu_bank -orient {R0 MY}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}

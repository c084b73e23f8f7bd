# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Each M5 strap takes a via stack down to M2 at every row, which blocks M3 and M4 there. At a pitch of
# 5.4 um, 495 of the 1,109 markers left after two rounds of detailed routing lay within 0.5 um of one.
# The straps are 0.216 um wide, the next width of the layer's table after 0.12. At 0.12, top_route_5's VDD
# dropped 2.16% at the spine's east end, most of it along the M5 straps that carry up to 0.3 mA from the
# lower VDD M6 strap down to the rows along the bank edge, 2.7 um away.
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 10.8 -offset 0.252
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The banks' edge pins stand packed from 14.1 to 23.0 um east of each bank's west edge, and their nets climb
# over the bank on M7. At the release pitch of 10.8 um a strap pair falls inside that cluster in every
# column. The column pitch of 103.68 um is nine pitches of 11.52 um, so at that pitch and an offset of 7.2 um
# one 9.95 um gap stands over the cluster of every bank (ICACHE_M7_STRAPS = gap in config.mk).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch $::env(ICACHE_M7_PITCH) \
    -offset $::env(ICACHE_M7_OFFSET)
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default cut arrays on V6 and V8 stand closer than the rule deck allows.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# BANKS
# M7 straps of the core grid cross the banks' M6 supply pins. Above and below the banks the halo is two
# rows: at four, the M5 straps stopped just short of the VSS rails on the spine's edges, which then had
# five via stacks along the die, and VSS dropped 21.9% there.
define_pdn_grid -name bank -macro -cells tic_bank -voltage_domains CORE -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}

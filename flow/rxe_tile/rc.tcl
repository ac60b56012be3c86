# RC OF THE ESTIMATES
# Sourced after the platform's setRC.tcl and the clock's wire setting, where the stages after the
# tree estimate parasitics from the global route (groute.tcl, droute.tcl).
# Each value is the least-squares fit of extracted total capacitance and resistance over the 32,146
# routed nets of run tile-third-pass (scripts/rc_correlation.tcl) against the nets' global route
# lengths, which are what the estimate multiplies. The platform's values left the estimate's wire
# capacitance 10% under extraction in all, and 20% to 26% under it on the worst paths' long M3 and
# M5 nets, where most of the capacitance is coupling to neighbours.

# Per layer, kohm and fF per um; fitted, with the platform's value in the comment
set_layer_rc -layer M2 -resistance 4.308E-02 -capacitance 1.115E-01 ;# 4.623E-02 1.845E-01
set_layer_rc -layer M3 -resistance 3.111E-02 -capacitance 1.888E-01 ;# 3.633E-02 1.540E-01
set_layer_rc -layer M4 -resistance 2.325E-02 -capacitance 1.805E-01 ;# 2.031E-02 1.894E-01
set_layer_rc -layer M5 -resistance 2.364E-02 -capacitance 2.128E-01 ;# 1.930E-02 1.716E-01
set_layer_rc -layer M6 -resistance 9.320E-03 -capacitance 1.532E-01 ;# 1.186E-02 1.761E-01

# M2 reads low because the global route puts 2.2 times the detailed route's length on M2 (88,104
# against 40,396 um); the detailed lengths give 0.212 fF/um. M6 carries 3,691 um of the tile's
# global route only. M7 has no routed data on the tile and keeps the platform's value. The same
# fit on run cluster-sixth-pass is unstable (M3 0.107, M5 0.110 fF/um), so these are the tile's values.

# Vias, kohm: one fit over the global route's via count gives 14.5 ohm a via. The fit against the
# detailed route's vias per cut gives 17.5 to 17.8 ohm on V1 to V3 and 12.2 on V4 and V5, the
# platform's values, which therefore stay.

# Wires without a route (placement estimates), against each net's total global route length:
# signal nets 33.7 ohm and 0.185 fF per um; clock nets 36.1 ohm and 0.153 fF per um, where the
# platform's M5 value (19.3 ohm, 0.172 fF) counted neither the leaves' vias nor their M2 and M3 ends.
# The clock keeps the M5 value that its tree was balanced with.
set_wire_rc -signal -resistance 3.367E-02 -capacitance 1.846E-01

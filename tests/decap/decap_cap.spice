Decap cell capacitance

* Set the corner, temperature, supply and cell
* scripts/decap_cap.sh rewrites these four lines for each run, so keep their form.
.lib $PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/models/cornerMOSlv.lib mos_tt
.temp 27
.param supply=1.2
Xcell vdd 0 sg13g2_decap_4

.include $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice

* Ramp 50 mV either side of the supply at 1 V/us
.param swing=0.05 ramp=100n
Vdd vdd 0 dc {supply} ac 1 pwl(0 {supply-swing} {ramp} {supply+swing} {2*ramp} {supply-swing})

.control
pre_osdi $PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/osdi/psp103.osdi
pre_osdi $PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/osdi/psp103_nqs.osdi

* Take the gate leakage at the supply
op
let leakage = -i(vdd)
print leakage

* Take the small-signal capacitance at 1 MHz
ac lin 1 1meg 1meg
let cap_ac = real(-imag(i(vdd))/(2*pi*frequency))
print cap_ac

* Take the charging current at the supply on both slopes
* The gate leakage is the same on both slopes at this voltage, so the difference of the two currents leaves only the charge.
tran 0.5n 200n
let slope = deriv(v(vdd))
meas tran current_up find i(vdd) at=50n
meas tran current_down find i(vdd) at=150n
meas tran slope_up find slope at=50n
meas tran slope_down find slope at=150n
let cap_ramp = (current_down-current_up)/(slope_up-slope_down)
print cap_ramp
.endc

.end

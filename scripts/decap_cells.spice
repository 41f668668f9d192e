Decap cell capacitance between VDD and VSS at 1.2 V, typical corner, 25 C
* Needs the kit's .spiceinit in the working folder and PDK=ihp-sg13g2, which
* put its models and cell netlists on the source path.
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice
.temp 25

* One supply a cell: 1.2 V, a 1 V AC source, and a 100 mV ramp through
* 1.2 V at 1e8 V/s, up and then down.
Vdecap4 supply4 0 dc 1.2 ac 1 pwl(0 1.15 1n 1.15 2n 1.25 3n 1.25 4n 1.15 5n 1.15)
Xdecap4 supply4 0 sg13g2_decap_4
Vdecap8 supply8 0 dc 1.2 ac 1 pwl(0 1.15 1n 1.15 2n 1.25 3n 1.25 4n 1.15 5n 1.15)
Xdecap8 supply8 0 sg13g2_decap_8

.control
* LEAKAGE
op
let leakage4 = -i(vdecap4)
let leakage8 = -i(vdecap8)
echo "MEASURED sg13g2_decap_4 leakage_amperes $&leakage4"
echo "MEASURED sg13g2_decap_8 leakage_amperes $&leakage8"

* SMALL SIGNAL
ac lin 1 100meg 100meg
let ac4 = -imag(i(vdecap4)) / (2 * pi * frequency)
let ac8 = -imag(i(vdecap8)) / (2 * pi * frequency)
echo "MEASURED sg13g2_decap_4 ac_farads $&ac4"
echo "MEASURED sg13g2_decap_8 ac_farads $&ac8"

* RAMP
* The current at 1.2 V on the way up and on the way down, so that the
* leakage cancels.
tran 1p 5n
meas tran up4 avg i(vdecap4) from=1.4n to=1.6n
meas tran down4 avg i(vdecap4) from=3.4n to=3.6n
meas tran up8 avg i(vdecap8) from=1.4n to=1.6n
meas tran down8 avg i(vdecap8) from=3.4n to=3.6n
let ramp4 = (down4 - up4) / 2e8
let ramp8 = (down8 - up8) / 2e8
echo "MEASURED sg13g2_decap_4 ramp_farads $&ramp4"
echo "MEASURED sg13g2_decap_8 ramp_farads $&ramp8"
.endc
.end

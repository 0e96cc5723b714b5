ASAP7 decap and logic cells, capacitance between VDD and VSS at TT and 0.7 V
* SPICE deck for ngspice, run by make decap-capacitance from its run folder, which holds
* 7nm_TT.pm, a .spiceinit that loads the BSIM-CMG model and cells.sp, the kit's extracted cell
* netlists with N put in front of every transistor name for the OSDI device.
*
* Each cell has a supply of its own. C is the reactive current of a 1 V AC source at 1 GHz over
* 2 pi f, and again I / (dV/dt) on a 10 mV ramp in 100 ps, less the leakage before the ramp.
* Logic cells sit at rest with every input low, as a quiet cell does in a busy cycle.

.include 7nm_TT.pm
.include cells.sp
.temp 25

* Without a shunt the operating point of the SLVT tie pair and the flop's latches does not
* converge. 1 nS from every node leaves the reactive current alone and moves the ramp figures
* by about 0.1%.
.option rshunt=1e9

* DECAP CELLS
vdecapx1_l   l1  0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)
vdecapx2_l   l2  0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)
vdecapx4_l   l4  0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)
vdecapx6_l   l6  0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)
vdecapx10_l  l10 0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)
vdecapx1_r   r1  0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)
vdecapx2_r   r2  0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)
vdecapx4_r   r4  0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)
vdecapx6_r   r6  0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)
vdecapx10_r  r10 0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)
vdecapx1_sl  s1  0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)
vdecapx2_sl  s2  0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)
vdecapx4_sl  s4  0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)
vdecapx6_sl  s6  0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)
vdecapx10_sl s10 0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)

xl1  0 l1  DECAPx1_ASAP7_75t_L
xl2  0 l2  DECAPx2_ASAP7_75t_L
xl4  0 l4  DECAPx4_ASAP7_75t_L
xl6  0 l6  DECAPx6_ASAP7_75t_L
xl10 0 l10 DECAPx10_ASAP7_75t_L
xr1  0 r1  DECAPx1_ASAP7_75t_R
xr2  0 r2  DECAPx2_ASAP7_75t_R
xr4  0 r4  DECAPx4_ASAP7_75t_R
xr6  0 r6  DECAPx6_ASAP7_75t_R
xr10 0 r10 DECAPx10_ASAP7_75t_R
xs1  0 s1  DECAPx1_ASAP7_75t_SL
xs2  0 s2  DECAPx2_ASAP7_75t_SL
xs4  0 s4  DECAPx4_ASAP7_75t_SL
xs6  0 s6  DECAPx6_ASAP7_75t_SL
xs10 0 s10 DECAPx10_ASAP7_75t_SL

* QUIET LOGIC
* The four masters that take the most area in the block, at rest.
vsdfhx1_r  q1 0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)
vfax1_r    q2 0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)
vinvx1_r   q3 0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)
vao32x1_r  q4 0 dc 0.7 ac 1 pwl(0 0.7 100p 0.7 200p 0.71)

xq1 0 q1 0 0 0 0 qn1    SDFHx1_ASAP7_75t_R
xq2 0 q2 0 0 0 con2 sn2 FAx1_ASAP7_75t_R
xq3 0 q3 0 y3           INVx1_ASAP7_75t_R
xq4 0 q4 0 0 0 0 0 y4   AO32x1_ASAP7_75t_R

.control
option noinit
ac lin 1 1e9 1e9
foreach cell decapx1_l decapx2_l decapx4_l decapx6_l decapx10_l decapx1_r decapx2_r decapx4_r decapx6_r decapx10_r decapx1_sl decapx2_sl decapx4_sl decapx6_sl decapx10_sl sdfhx1_r fax1_r invx1_r ao32x1_r
  let ac_{$cell} = -imag(v{$cell}#branch) / (2 * pi * frequency) * 1e15
end
tran 1p 200p
foreach cell decapx1_l decapx2_l decapx4_l decapx6_l decapx10_l decapx1_r decapx2_r decapx4_r decapx6_r decapx10_r decapx1_sl decapx2_sl decapx4_sl decapx6_sl decapx10_sl sdfhx1_r fax1_r invx1_r ao32x1_r
  meas tran before find v{$cell}#branch at=90p
  meas tran during find v{$cell}#branch at=150p
  let ramp = -(during - before) / (0.01 / 100p) * 1e15
  let ac = ac1.ac_{$cell}
  echo "CAP $cell ac $&ac fF ramp $&ramp fF"
end
.endc
.end

Both levels: flat timing and the slice's port budgets
=====================================================

The first flat timing run read the top's routed netlist with its four slice copies, each
copy's parasitics under its instance path, in every mode at the slow and fast corners
(``make flat-timing``; databases of run 08, the top's parasitics extracted from its own
database as a stand-in for a sign-off run's). Each session took 10 to 17 s and 1.7 GB.

===========  ======  ====================  ==================  ========
mode         corner  setup WNS / TNS (ps)  hold WNS / TNS (ps)  result
===========  ======  ====================  ==================  ========
func         SS      +31.8 / 0             +14.0 / 0           PASS
func         FF      +211.2 / 0            -2.85 / -9.9        FAIL
shift        SS      -3913.6 / -7274.3     +14.0 / 0           FAIL
shift        FF      -3623.1 / -6880.9     -2.85 / -9.9        FAIL
mbist        SS      +31.8 / 0             +14.0 / 0           PASS
mbist        FF      +211.2 / 0            -2.85 / -9.9        FAIL
===========  ======  ====================  ==================  ========

The fast-corner hold miss is ``scan_in[8]`` into a scan flop's SI pin in ``u_slice_0``,
timed in func although scan_en is held at 0: the top's port delay counts from the mean
clock arrival over all registers (322 ps) and that flop's clock arrives at 370 ps. The shift
setup miss is the APB clock's scan chain, ``scan_in[212]`` to ``u_apb_bridge.hold_wdata[11]``:
the crossing bound of 833 ps between the clocks still applies to the shift-mode scan pins.
Both are constraint faults of the top's SDC and stay open.

The same run measured the delay each slice port group sees outside the slice, against the
slice's own budget of 0.45 of the period (0.375 ns):

=========  ================  ==================
group      in / out (ns)     share of period
=========  ================  ==================
disp       0.480 / 0.351     0.58 / 0.42
snp        0.415 / 0.438     0.50 / 0.53
h2d        0.405 / 0.422     0.49 / 0.51
egr        0.375 / 0.372     0.45 / 0.45
cpl        0.385 / 0.304     0.46 / 0.37
bist       0.259 / 0.291     0.31 / 0.35
control    0.332 / 0.289     0.40 / 0.35
=========  ================  ==================

The top spends more of the cycle on the long west-side wires than the slice's budget
allowed, so the slice's sign-off would have assumed slack that the assembled unit does
not have. We raised the slice's outside budget to 0.60 of the period (0.500 ns) in
``constraints/sbu_slice_ports.sdc`` and ``signoff/sbu_slice.toml``. Every slice port is a
buffer and one flop, so the 0.333 ns left inside is ample.

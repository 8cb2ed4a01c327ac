Clock gating in synthesis
=========================

From commit ``ec64fa5`` on, synthesis turns register enables into clock gates
of the kit (``sg13g2_slgcp_1``), unless you run ``make synth CLOCK_GATING=0``.
The RTL is unchanged. Each inferred gate has its SCE pin on ``scan_en``, like
the RTL's own gates, so scan shift still clocks every register. The layout
below was built from that commit with ``make final TOOL_THREADS=4`` and signed
off with::

    signoff run signoff/ingoda_dfe.toml --only rtl,equiv,power -j 4 --out OUT
    signoff run signoff/ingoda_dfe.toml --only slack,electrical -j 4 --out OUT

Every check that ran passed. On the workload the block draws 43.05 mW,
against 66.01 mW in release 1.1's sign-off (run 31), which is 34.8% less.

Cause and fix
-------------

Synthesis infers a gate only for a register whose asynchronous clear it can
time. Every clear of the block comes from a reset synchronizer, whose
``scan_mode`` multiplexer also passes the reset port. Under the functional
constraints that port has a maximum-delay exception and ``scan_mode`` has no
input delay, so synthesis took every clear as untimed. It then kept the
enable multiplexer of almost every register and gated only 52 bits, and it
named none of the others in its report. Synthesizing the feedback filter alone
gave 2,240 gated bits, and the same filter behind one reset synchronizer gave
128. A copy of the synchronizer without the multiplexer gave 6,007 gated bits
for the whole block.

The synthesis constraints (``constraints/ingoda_dfe_synth.sdc``) read the
functional ones, take back the exception on the reset ports and time the ports
and ``scan_mode`` at the clock edge. The ports keep the budget of one period
that the exception gave them. Placement, the clock tree, routing and sign-off
still read the functional constraints. With ``CLOCK_GATING=0`` the synthesized
netlist is byte for byte the one of release 1.1.

Synthesis leaves SCE of each inferred gate tied low. The scan swap at the
floorplan moves it to ``scan_en`` and removes the tie cells left without a
load. The floorplan log reads::

    scan: swapped 7977 flops, kept 11 synchronizer first stages
    scan: 1111 clock gates, of which 1093 had their test enable moved from a tie to scan_en

With the 1,093 pins tied low again in a copy of the placed netlist, the scan
shift check failed on seven of eight chains, with 1,287 to 1,354 mismatches in
each core and sample chain.

Gates and registers
-------------------

Synthesis inferred 1,093 gates for 5,934 register bits. Of these gates, 182
stand behind the RTL's Walsh and tap gates, so 1,024 registers have two
gates in series. 33 bits keep their multiplexer beside the gate, because their
enable is unknown during reset. The tool's own report is quoted in
``tools/README.rst``.

The register groups below are the largest by power in release 1.1. The power
is each group's total in sign-off's power table at the typical corner, before
(run 31) and after.

==========================  =========  ===============  ==============  =============
Register name               Registers  Behind new gate  Release 1.1 mW  With gates mW
==========================  =========  ===============  ==============  =============
u_feedback.history_i        640        640              2.951           0.047
u_feedback.history_q        640        640              2.943           0.046
u_nlms.queue_error_q        352        352              1.529           0.013
u_nlms.queue_error_i        352        352              1.529           0.013
u_nlms.store_reciprocal     288        288              1.354           0.005
u_nlms.queue_chip           224        224              1.171           0.004
u_nlms.queue_eligible       224        224              1.117           0.002
g_lane.u_lane.tap_read_q    128        0                0.882           0.860
g_lane.u_lane.tap_delay2_q  128        0                0.790           0.791
g_lane.u_lane.tap_delay1_q  128        0                0.752           0.751
u_despread.chip_y_i         160        160              0.701           0.005
u_despread.chip_y_q         160        160              0.701           0.005
285 other names             4564       2894             17.143          9.742
All registers               7988       5934             33.562          12.283
==========================  =========  ===============  ==============  =============

The lanes' tap read and delay registers were behind the lanes' own gates
already, and load whenever those gates open, so they get no new gate.
After gating, 7,609 of the 7,864 core clock registers and 33 of the 37 sample
clock registers lie behind a gate.

Results
-------

=============================================  ==============  ===================
Figure                                         Release 1.1     With gates
=============================================  ==============  ===================
Synthesized cells                              50,844          38,036
Synthesized area, um2                          1,276,005       1,189,312 (-6.8%)
Synthesis estimate of the core clock, slack    +0.15 ns        +0.12 ns
Routed design area, utilization                1,477,130, 52%  1,426,434, 50%
Core clock tree buffers (clock tree stage)     not recorded    3,969, 212,120 um
Setup slack, slow corner (sign-off)            +0.935 ns       +0.723 ns
Hold slack, fast corner (sign-off)             +0.075 ns       +0.062 ns
Power on the workload (sign-off)               66.012 mW       43.049 mW (-34.8%)
Sequential (sign-off)                          33.562 mW       12.283 mW
Clock network with the gates (sign-off)        16.507 mW       15.042 mW
Combinational (sign-off)                       6.814 mW        6.595 mW
SRAMs (sign-off)                               9.130 mW        9.129 mW
=============================================  ==============  ===================

The power split of the gated layout was written by ``checks/clock/tables.py
--sections power gating`` on this layout's clock network and sign-off folder,
with the groups of ``checks/clock/network.tcl`` as ``make clock-baseline``
builds them:

=============================  =========  ===========  ============  ==========  ========  =======
Group                          Instances  Internal mW  Switching mW  Leakage mW  Total mW  Share %
=============================  =========  ===========  ============  ==========  ========  =======
Clock tree buffers             4049       7.771        5.125         0.001       12.897    30.0
Clock gates                    1111       2.016        0.128         0.000       2.145     5.0
Registers                      7988       11.200       1.078         0.006       12.283    28.5
SRAMs                          6          9.034        0.094         0.001       9.129     21.2
Combinational logic            34374      2.290        4.300         0.005       6.595     15.3
Tie cells and their buffers    1737       0.000        0.000         0.000       0.000     0.0
Fill and other physical cells  346784     0.000        0.000         0.000       0.000     0.0
Total                          396049     32.311       10.725        0.013       43.049    100.0
=============================  =========  ===========  ============  ==========  ========  =======

The registers' saving of 21.3 mW is measured, not estimated: it is the
difference of the two sign-off power tables with the workload's activity. The
gates themselves take 2.1 mW, and the deeper tree behind them keeps the
clock network near its old power.

Checks
------

=================================================  ===============================================
Check                                              Result
=================================================  ===============================================
``make equivalence-synth``                         equivalent (exit 0) in 17 s
``make equivalence-synth-bad``                     not equivalent (exit 1) in 139 s, as it must be
``make equivalence-place``                         equivalent (exit 0) in 19 s
Sign-off equivalence                               pass, 6 of 6
Sign-off RTL comparison                            pass, 7 of 7
Sign-off power, slack, electrical                  pass
``make check-scan``                                8 chains delivered 2,620 bits each
=================================================  ===============================================

Sign-off's RTL comparison, which failed on release 1.1, passed here. 512 of
its 25,558 compare points rest on 20,000 random cycles instead of a proof
(507 in release 1.0's run), from ``u_despread.spread_i[2]`` on.

Not run or not checked
----------------------

- Sign-off ran only the rtl, equiv, power, slack and electrical checks. DRC,
  LVS, antennas, IR drop, the bench on the gates and the rest were not run on
  this layout, and neither were the project's other checks (correlation,
  margins, coupling, reset domains, views).
- The inferred gates are small. Synthesis splits each set of registers that
  share an enable into gates of four to six (69, 486 and 538 gates), so one
  entry of ``history_i`` and ``history_q``, 20 bits on one enable, takes four
  gates. Fewer, larger gates could save part of their 2.1 mW and of the
  tree's buffers. No larger set per gate was tried.
- The 1,024 registers behind two gates in series were not looked at
  separately in the clock tree report.
- ``make ci`` as a whole was not run, only its equivalence and scan shift
  targets.
- Twice the clock tree stage was stopped by a signal meant for another run on
  the same machine. Both times the stage was run again and finished.

Clock tree and power baseline
=============================

The core clock enters on the south edge and reaches 7,864 registers and the
ten clock pins of the six SRAMs through one tree of buffers. Eighteen clock
gates hang in it as sinks, and the tree builder grows a tree of its own below
each gate. The SRAMs are tapped off the tree about 0.8 ns ahead of the
registers that feed them. The sample and register clocks have small trees of
their own.

This record measures that tree and the block's power on the release run (run
20, the layout of commit ``cae2cdf``), so that the next release's clock tree
can be compared with it. No layout stage and no sign-off was rerun. Every
table below was written by one command on a copy of the release build, with
the release run's sign-off folder (``build/signoff/ingoda_dfe`` of that
build)::

    make clock-baseline TOOL_THREADS=2 CLOCK_SIGNOFF=SIGNOFF_DIR

It took about half a minute. How the scripts group instances and define each
figure is given in Clock tree and power measurement (Instance groups,
Figures). Figures that the tree builder itself reported come from the clock
tree stage's log of the release build and are named as such.

Power on the workload
---------------------

Sign-off's power table gives each instance's power on the workload at the
typical corner, with the workload's activity. The groups are made from the
routed database. Each clock is walked from its port through buffers and
clock gates down to the clock pins. The tie group holds the tie cells and
every buffer or inverter that repair put on their nets. The rest of the
instances go by their Liberty view.

=============================  =========  ===========  ============  ==========  ========  =======
Group                          Instances  Internal mW  Switching mW  Leakage mW  Total mW  Share %
=============================  =========  ===========  ============  ==========  ========  =======
Clock tree buffers             2874       9.225        8.528         0.001       17.754    26.2
Clock gates                    18         0.051        0.022         0.000       0.073     0.1
Registers                      7988       32.556       1.156         0.006       33.718    49.7
SRAMs                          6          9.034        0.099         0.001       9.134     13.5
Combinational logic            49665      2.409        4.716         0.006       7.131     10.5
Tie cells and their buffers    1738       0.000        0.000         0.000       0.000     0.0
Fill and other physical cells  332428     0.000        0.000         0.000       0.000     0.0
Total                          394717     53.275       14.522        0.014       67.810    100.0
=============================  =========  ===========  ============  ==========  ========  =======

The groups add up to sign-off's total exactly, and the script stops when they
don't or when an instance is left without a group. The clock network and
register groups come out equal to sign-off's own clock and sequential
figures, and the SRAMs and the combinational logic with the tie group equal
its macro and combinational figures. The clock gates' enable logic is counted
as combinational logic.

Sign-off's table books the switching power of a net to the cell that drives
it. The clock tree's switching power therefore holds both its wires and the
clock pins of the registers, and the registers' internal power holds the
internal power of their clock pins. The table can't separate either further.

The tie group takes 0.116 uW, its leakage alone, because no tie net switches
on the workload. It holds 1,250 tie cells and 488 buffers and inverters. Of the
pins they hold, 2,669 are reset pins of registers without a reset, five are
data inputs of registers, and the rest are the SRAMs' unused and test inputs.

The core clock tree
-------------------

The depth of a clock pin is the number of buffers between the port and the
pin. A clock gate is not counted.

==========  ========  =============  =====  ====
Clock       Pin of    Behind a gate  Depth  Pins
==========  ========  =============  =====  ====
core_clk    register  no             31     5092
core_clk    register  no             32     40
core_clk    register  yes            29     416
core_clk    register  yes            30     2316
core_clk    sram      no             25     6
core_clk    sram      no             26     4
sample_clk  register  no             4      37
reg_clk     register  no             4      87
==========  ========  =============  =====  ====

The tree has grown since run 14, whose worst paths ran through 25 levels
(Closure runs, Setup on the new flow).

Each corner was timed in a session of its own with that corner's libraries,
the flow's extraction of the routed block scaled to the corner
(``final_slow.spef``, ``final_fast.spef``), the functional constraints and
propagated clocks. Insertion delay is the rising arrival at the clock pin
without derates, in ns. The spread is the greatest less the least insertion
delay over a clock's registers, and its derated figure takes the latest late
arrival less the earliest early one under the constraints' 5% derates. The
timer's skew is ``report_clock_skew -setup`` less the clock uncertainty, taken
only between registers that a path joins, with reconvergence pessimism
removed.

==========  ======  ===============  ========  ===========  ========  ======  ==============  ============  ====================
Clock       Corner  Registers least  greatest  SRAMs least  greatest  Spread  Spread derated  Timer's skew  Timer's skew derated
==========  ======  ===============  ========  ===========  ========  ======  ==============  ============  ====================
core_clk    slow    3.801            3.955     3.068        3.212     0.153   0.541           1.198         1.402
core_clk    fast    1.597            1.676     1.291        1.353     0.079   0.243           0.497         0.582
sample_clk  slow    0.461            0.474     -            -         0.013   0.060           0.007         0.030
sample_clk  fast    0.200            0.209     -            -         0.009   0.030           0.002         0.012
reg_clk     slow    0.471            0.479     -            -         0.008   0.055           0.006         0.040
reg_clk     fast    0.206            0.213     -            -         0.007   0.028           0.006         0.021
==========  ======  ===============  ========  ===========  ========  ======  ==============  ============  ====================

The timer's skew of the core clock is not one between two registers. At both
corners it lies between ``g_lane[0].u_lane.access_read_2$_DFF_PP0_/CLK`` and
the clock pin of the gate ``g_lane[0].u_lane.u_gate_access.u_cell``, which the
gating check times as a register. The tree builder clocks every gate early,
so that the tree below it ends level with the free-running registers. It
reported that the core clock reaches a gate 1.25 ns before its last register
and that reports count this as skew. The sample and register clocks' pairs
are registers of ``u_sample_input`` and ``u_register_port``.

At the launch register of sign-off's worst setup path the flow's extraction
gives a late arrival of 4.036 ns at the slow corner, against 4.017 ns in
sign-off's report (below). Sign-off extracts the layout again with its own
settings, so the figures here can differ from its own by about 20 ps.

The tree cells by master, the SRAM branches' ``sg13g2_buf_4`` buffers
included (six in the core clock tree):

==========  ==============  =====
Clock       Master          Cells
==========  ==============  =====
core_clk    sg13g2_buf_16   35
core_clk    sg13g2_buf_2    1962
core_clk    sg13g2_buf_4    370
core_clk    sg13g2_buf_8    469
core_clk    sg13g2_slgcp_1  18
reg_clk     sg13g2_buf_16   6
reg_clk     sg13g2_buf_8    18
sample_clk  sg13g2_buf_16   5
sample_clk  sg13g2_buf_2    1
sample_clk  sg13g2_buf_8    8
==========  ==============  =====

At the clock tree stage, on estimated wires and before repair, the tree
builder reported 2,830 buffers, a depth of 30 to 32, 3.90 to 3.99 ns of
latency, 86 ps of skew and 181,760 um of wire for the core clock.

The sample and register clocks are trees of 14 and 24 buffers, four levels
deep, with no gates. Their rows in the tables above are the whole of their
baseline.

Clock gates and register activity
---------------------------------

The activity is the one that sign-off built for its power run, from the
workload bench. Every pin named below is in it.

==========  =========  =============  =======
Clock       Registers  Behind a gate  Share %
==========  =========  =============  =======
core_clk    7864       2732           34.7
sample_clk  37         0              0.0
reg_clk     87         0              0.0
==========  =========  =============  =======

For each gate, the registers below it, the share of the workload for which
its enable is high, its enable changes per core clock cycle, and the share of
clock edges that it passes:

======================================  =========  =============  ========================  ==============
Gate                                    Registers  Enable high %  Enable changes per cycle  Clock passed %
======================================  =========  =============  ========================  ==============
g_lane[0].u_lane.u_gate_acc.u_cell      52         44.1           0.0367                    44.1
g_lane[0].u_lane.u_gate_access.u_cell   64         0.0            0.0000                    0.0
g_lane[0].u_lane.u_gate_combine.u_cell  157        62.7           0.0367                    62.7
g_lane[0].u_lane.u_gate_port_b.u_cell   70         18.9           0.0156                    18.9
g_lane[0].u_lane.u_gate_product.u_cell  288        62.7           0.0367                    62.7
g_lane[0].u_lane.u_gate_read.u_cell     128        62.7           0.0367                    62.7
g_lane[0].u_lane.u_gate_sum.u_cell      63         44.1           0.0367                    44.1
g_lane[0].u_lane.u_gate_wdata.u_cell    32         2.0            0.0367                    2.0
g_lane[1].u_lane.u_gate_acc.u_cell      52         44.1           0.0367                    44.1
g_lane[1].u_lane.u_gate_access.u_cell   64         0.0            0.0000                    0.0
g_lane[1].u_lane.u_gate_combine.u_cell  157        62.7           0.0367                    62.7
g_lane[1].u_lane.u_gate_port_b.u_cell   70         18.9           0.0156                    18.9
g_lane[1].u_lane.u_gate_product.u_cell  288        62.7           0.0367                    62.7
g_lane[1].u_lane.u_gate_read.u_cell     128        62.7           0.0367                    62.7
g_lane[1].u_lane.u_gate_sum.u_cell      63         44.1           0.0367                    44.1
g_lane[1].u_lane.u_gate_wdata.u_cell    32         2.0            0.0367                    2.0
u_despread.u_walsh_gate.u_cell          512        5.7            0.0142                    5.7
u_feedback.u_tap_gate.u_cell            512        12.4           0.0155                    12.4
======================================  =========  =============  ========================  ==============

The two access gates never open. Their enable is a tap read through the
register port, which the workload does not make.

A register's output rate is its Q changes per cycle of the clock at its
port. The held registers are those whose Q never changes or changes on
under 1% of cycles, and their power is in the last column:

==========  ============  =========  ===============  ==================  ==================  ===================  =====================  =======  ========  =======
Clock       Clock pin     Registers  Q never changes  Q changes under 1%  Q changes 1 to 10%  Q changes 10 to 50%  Q changes 50% or more  No data  Power mW  Held mW
==========  ============  =========  ===============  ==================  ==================  ===================  =====================  =======  ========  =======
core_clk    free-running  5132       553              4095                253                 230                  1                      0        24.728    21.966
core_clk    gated         2732       146              646                 707                 1233                 0                      0        8.737     0.572
sample_clk  free-running  37         0                4                   8                   25                   0                      0        0.017     0.002
reg_clk     free-running  87         54               33                  0                   0                    0                      0        0.236     0.236
==========  ============  =========  ===============  ==================  ==================  ===================  =====================  =======  ========  =======

Most free-running core clock registers hold their value, and those take about
a third of the block's power although their outputs hardly change. The largest
groups of them by name, with indices dropped:

========  =======================  =========  ========
Clock     Register name            Registers  Power mW
========  =======================  =========  ========
core_clk  u_feedback.history_q     640        2.961
core_clk  u_feedback.history_i     640        2.968
core_clk  u_nlms.queue_error_q     352        1.538
core_clk  u_nlms.queue_error_i     352        1.537
core_clk  u_nlms.store_reciprocal  288        1.364
core_clk  u_nlms.queue_chip        224        1.178
core_clk  u_nlms.queue_eligible    224        1.123
core_clk  u_despread.chip_y_i      160        0.705
core_clk  u_despread.chip_y_q      160        0.704
core_clk  u_nlms.store_exponent    128        0.672
core_clk  u_despread.symbol_i      80         0.374
core_clk  u_despread.symbol_q      80         0.372
          172 other names          1411       6.709
========  =======================  =========  ========

Why the tree is 29 to 32 levels deep
------------------------------------

Each buffer of the core clock tree is given a role. It carries fan-out when
it drives more than one load. With one load, it carries distance when that
load lies 50 um or more away (Manhattan, pin to pin), and otherwise it only
balances delay. The 50 um is a third of the buffer distance that the tree
builder used (151.2 um, where the flow asks for 100 um). Arrival and delay
are without derates at the slow corner.

=====  =======  =============  =======  ========  =======  ==========  ============  ====================  ===============  ========
Level  Buffers  Behind a gate  Fan-out  Distance  Balance  Mean loads  Mean wire um  Mean delay ps (slow)  Mean arrival ns  Power uW
=====  =======  =============  =======  ========  =======  ==========  ============  ====================  ===============  ========
1      1        0              0        1         0        1.00        112           102                   0.123            23
2      1        0              0        1         0        1.00        131           107                   0.233            16
3      1        0              0        1         0        1.00        139           105                   0.344            23
4      1        0              0        1         0        1.00        150           107                   0.453            15
5      1        0              0        1         0        1.00        128           110                   0.567            14
6      1        0              0        1         0        1.00        147           107                   0.678            14
7      1        0              0        1         0        1.00        148           147                   0.827            9
8      1        0              0        1         0        1.00        126           162                   0.992            9
9      1        0              1        0         0        2.00        171           132                   1.128            18
10     2        0              1        1         0        1.50        115           116                   1.249            40
11     3        0              0        3         0        1.00        148           105                   1.356            52
12     3        0              2        1         0        1.67        95            122                   1.481            41
13     5        0              0        5         0        1.00        99            114                   1.602            81
14     5        0              1        3         1        1.20        57            125                   1.729            30
15     6        0              2        2         2        1.33        86            139                   1.871            61
16     8        0              0        8         0        1.00        124           126                   1.997            108
17     8        0              5        3         0        1.62        92            114                   2.114            85
18     13       0              4        4         5        1.38        50            117                   2.231            108
19     18       0              3        5         10       1.17        50            115                   2.349            139
20     21       0              3        7         11       1.14        51            119                   2.468            159
21     24       0              3        15        6        1.12        77            127                   2.595            203
22     27       0              2        8         17       1.07        54            120                   2.717            243
23     29       1              3        0         26       1.10        22            110                   2.836            253
24     32       3              9        2         21       1.31        69            109                   2.956            370
25     42       10             14       3         25       1.55        74            116                   3.107            443
26     59       28             15       17        27       1.31        83            113                   3.273            518
27     73       44             32       14        27       1.53        96            119                   3.420            546
28     112      75             69       17        26       2.33        120           124                   3.564            914
29     261      200            253      0         8        4.34        121           136                   3.746            1856
30     718      470            706      0         12       5.10        84            158                   3.821            3371
31     1345     0              1327     2         16       3.80        41            171                   3.863            7704
32     13       0              13       0         0        3.08        35            139                   3.878            72
=====  =======  =============  =======  ========  =======  ==========  ============  ====================  ===============  ========

========  =====  =======  ========
Role      Cells  Wire um  Power mW
========  =====  =======  ========
fan-out   2468   172550   14.701
distance  128    13651    1.117
balance   240    3713     1.719
gate      18     158      0.073
========  =====  =======  ========

Along the path to a core clock register lie on average 9.9 fan-out, 14.7
distance and 6.0 balance buffers and 0.3 gates. The port stands at (1646, 0)
um, and the registers lie 101 to 2567 um from it, 1150 um at the median.

The levels fall into three bands:

- Levels 1 to 8 are a chain of single buffers, each about one buffer distance
  on from the last, that carries the clock from the port to the middle of the
  die. They carry distance alone and take about 1 ns of the insertion delay.
- Levels 9 to 28 spread the clock over the die. They branch mostly by two,
  with buffers 50 to 150 um apart on most levels. From level 18 on, about
  200 balance buffers on short wires hold back the registers near the middle
  until the far ones are reached. The gates hang at levels 22 to 27, early
  enough for their own delay and their own trees to end level with the rest.
- Levels 29 to 32 drive the registers, with three to five loads a buffer
  against the eight that the leaves may take. They take most of the tree's
  power.

The depth thus comes mainly from distance. The farthest register lies about
17 buffer distances from the port, and the tree gives every register the
delay of the farthest. Fan-out adds about ten levels, where loads of eight at
every level would reach all registers in five, and balancing adds six.

Launch clock path of the worst setup path
-----------------------------------------

Sign-off's worst setup path in the functional mode at the slow corner
(``timing/func/slow_1p08V_125C/setup.rpt``, slack 0.8559 ns) is launched
through 31 buffers:

.. code-block:: text

   Startpoint: u_feedback.operand_x_i[8]$_DFFE_PP0P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_feedback.product_qi[22]$_DFFE_PP0P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   29.7503    0.0418    0.0223    0.0223 ^ core_clk (in)
        1   20.0188    0.0301    0.1071    0.1294 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
        1   31.4036    0.0437    0.1151    0.2445 ^ clkbuf_1_0_0_core_clk/X (sg13g2_buf_8)
        1   23.3338    0.0314    0.1158    0.3603 ^ clkbuf_2_0_0_core_clk/X (sg13g2_buf_16)
        1   28.7280    0.0422    0.1149    0.4752 ^ clkbuf_3_0_0_core_clk/X (sg13g2_buf_8)
        1   24.0971    0.0395    0.1198    0.5951 ^ clkbuf_4_0_0_core_clk/X (sg13g2_buf_8)
        1   21.5251    0.0377    0.1160    0.7110 ^ clkbuf_5_0_0_core_clk/X (sg13g2_buf_8)
        1   23.1964    0.0607    0.1570    0.8680 ^ clkbuf_6_0_0_core_clk/X (sg13g2_buf_4)
        1   23.5803    0.0617    0.1727    1.0407 ^ clkbuf_7_0_0_core_clk/X (sg13g2_buf_4)
        2   42.6875    0.0527    0.1416    1.1823 ^ clkbuf_8_0_0_core_clk/X (sg13g2_buf_8)
        2   26.5764    0.0328    0.1218    1.3041 ^ clkbuf_9_0_0_core_clk/X (sg13g2_buf_16)
        1   20.2208    0.0365    0.1105    1.4146 ^ clkbuf_10_1_0_core_clk/X (sg13g2_buf_8)
        2   17.9104    0.0720    0.1442    1.5588 ^ clkbuf_11_1_0_core_clk/X (sg13g2_buf_2)
        1   12.4719    0.0326    0.1276    1.6863 ^ clkbuf_12_2_0_core_clk/X (sg13g2_buf_8)
        1    4.5125    0.0337    0.1071    1.7935 ^ clkbuf_13_2_0_core_clk/X (sg13g2_buf_2)
        2   30.0379    0.0706    0.1607    1.9542 ^ clkbuf_14_2_0_core_clk/X (sg13g2_buf_4)
        1   19.9910    0.0377    0.1331    2.0873 ^ clkbuf_15_3_0_core_clk/X (sg13g2_buf_8)
        2    8.3535    0.0444    0.1206    2.2079 ^ clkbuf_16_3_0_core_clk/X (sg13g2_buf_2)
        2    7.1632    0.0397    0.1386    2.3465 ^ clkbuf_17_6_0_core_clk/X (sg13g2_buf_4)
        1    4.4039    0.0336    0.1099    2.4564 ^ clkbuf_18_8_0_core_clk/X (sg13g2_buf_2)
        1    4.5337    0.0358    0.1280    2.5844 ^ clkbuf_19_10_0_core_clk/X (sg13g2_buf_4)
        1    7.3901    0.0398    0.1332    2.7176 ^ clkbuf_20_12_0_core_clk/X (sg13g2_buf_4)
        1    9.3593    0.0472    0.1223    2.8399 ^ clkbuf_21_11_0_core_clk/X (sg13g2_buf_2)
        1   16.6940    0.0687    0.1453    2.9852 ^ clkbuf_22_12_0_core_clk/X (sg13g2_buf_2)
        1    8.8042    0.0270    0.1202    3.1054 ^ clkbuf_23_10_0_core_clk/X (sg13g2_buf_16)
        1    9.3475    0.0288    0.0986    3.2040 ^ clkbuf_24_10_0_core_clk/X (sg13g2_buf_8)
        1    9.2971    0.0288    0.0997    3.3038 ^ clkbuf_25_7_0_core_clk/X (sg13g2_buf_8)
        1    8.7420    0.0284    0.0994    3.4032 ^ clkbuf_26_8_0_core_clk/X (sg13g2_buf_8)
        2   34.4337    0.0460    0.1143    3.5175 ^ clkbuf_27_13_0_core_clk/X (sg13g2_buf_8)
        7   58.9371    0.0644    0.1419    3.6593 ^ clkbuf_28_19_0_core_clk/X (sg13g2_buf_8)
        4   31.1558    0.1125    0.1947    3.8541 ^ clkbuf_29_69__f_core_clk/X (sg13g2_buf_2)
        2    7.7942    0.0455    0.1631    4.0171 ^ clkbuf_leaf_344_core_clk/X (sg13g2_buf_2)
                       0.0455    0.0003    4.0174 ^ u_feedback.operand_x_i[8]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)

Twenty-one of the 31 buffers drive a single load.

Not measured and weak points
----------------------------

- Hold-side skew, the shift mode and the typical corner were not timed.
  Power is sign-off's, at the typical corner.
- The insertion delays come from the flow's extraction, not sign-off's, and
  differ from sign-off's by about 20 ps at the one register compared.
- Roles rest on the 50 um line and on load counts. A buffer that drives one
  balance chain and one other load counts as fan-out.
- The timer's skew of the core clock is set by a gating check, so no
  register-to-register skew that follows paths is given.
- The activity is that of one workload, which leaves the tap access
  registers idle.
- ``make clock-baseline-bad`` passed: the power split failed, as it should,
  on an instance that the layout lacks and on a total that the instances do
  not add up to. The scripts have been run on the release build only.

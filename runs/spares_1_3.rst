Spare cell record
=================

Release 1.3 places groups of spare cells by the control logic, so that changes after tape-out can be
metal-only. The plan is in the floorplan guide, section Spare cells, and its review in the design review,
section Spare cell review. This record gives the trial runs that shaped the spare step and the flow
settings around it, and what failed on the way. Every trial was a full flow run from synthesis to the
finished layout with 4 threads, in a run folder of its own, on the sources of the commit named. Figures are
the flow's own, read from the stage logs. The release figures are in the release record.

Runs
----

========== ======= ===================================================================================
Run        Sources What it tried
========== ======= ===================================================================================
spares-0   91cbbcb the same netlist with ``spare_kinds`` empty, as the reference without spares
spares-1   91cbbcb 81 groups with the gate's clock pin on the clock tree, reach 65 um
spares-2   91cbbcb 81 groups with every spare input tied low, the gate's clock pin included
m0.80      2a6605e spares-2 with a placement margin of 0.80 ns in place of 1.05 ns
r1         aade6da the spare step inside the placement stage, reset and test enables on the trees
tie60      aade6da r1 with the functional ties shared over 60 um
tie80      aade6da r1 with the functional ties shared over 80 um
td0        aade6da r1 without timing-driven global placement
r4         7aef7f5 four groups by the ``hclk`` registers, ties over 80 um
r5         7aef7f5 r4 with the spare gates hung on the clock for the tree builder and released after
holda      7aef7f5 r4 with hold repair padding only the ends that miss the margin
pins       b3dac96 holda with the pins at release 1.1's places, as release-1.3's first run built it
ns2        fd49656 pins without spares, to measure their power
rp100      b3dac96 pins with power recovery on every path after the clock tree stage's repair
ctsA       b3dac96 pins with the tree builder's slew aim eased (``-load_ratio 0.8``)
ctsB       b3dac96 pins with the tree built from buffers up to ``sg13g2_buf_8``
========== ======= ===================================================================================

The sources are those of the commit named, as they stood in the working tree. spares-0 to spares-2 already
had the count's split sum of 2a6605e, and spares-1 differs from 91cbbcb in the gate's clock pin, which no
commit holds. A trial's own setting stood in a file given as ``FLOW_TRIAL`` (spares-0, m0.80, tie60,
tie80, td0, holda, ns2, rp100, ctsA, ctsB), and r5's change never landed. holda's setting landed in
9f5108a, ctsB's in fd49656, and rp100's code was taken out again.

======== ====== ========= ============= =============== ============== ================ ===============
Run      Groups Spare um2 Cell area um2 Setup after ECO Hold after ECO ECO hold buffers clk insertion
======== ====== ========= ============= =============== ============== ================ ===============
spares-0 0      0         741,647       +1.066 ns       +0.078 ns      589              1.59 to 1.74 ns
spares-1 81     21,604    768,701       +0.850 ns       +0.074 ns      736              1.99 to 2.12 ns
spares-2 81     21,604    764,944       +0.927 ns       +0.052 ns      540              1.58 to 1.75 ns
m0.80    81     21,604    764,739       +0.874 ns       +0.073 ns      732              1.63 to 1.81 ns
r1       81     21,604    765,082       +1.007 ns       +0.077 ns      658              1.64 to 1.80 ns
tie60    81     21,604    762,454       +1.165 ns       +0.088 ns      521              1.84 to 2.05 ns
tie80    81     21,604    759,361       +1.079 ns       +0.076 ns      439              1.75 to 1.97 ns
td0      81     21,604    768,065       +0.840 ns       +0.064 ns      1,569            1.81 to 2.02 ns
r4       83     22,137    764,692       +1.060 ns       +0.071 ns      805              1.60 to 1.79 ns
r5       83     22,137    764,510       +1.168 ns       +0.080 ns      836              1.74 to 1.89 ns
holda    83     22,137    758,700       +1.098 ns       +0.034 ns      20               1.60 to 1.79 ns
pins     82     21,871    759,642       +1.084 ns       +0.032 ns      92               1.68 to 1.86 ns
ns2      0      0         734,810       +1.143 ns       +0.031 ns      41               1.77 to 1.91 ns
rp100    82     21,871    764,387       +0.993 ns       +0.031 ns      43               1.68 to 1.86 ns
ctsA     82     21,871    752,707       +1.221 ns       +0.030 ns      49               1.57 to 1.81 ns
ctsB     82     21,871    757,100       +1.014 ns       +0.031 ns      67               1.92 to 2.11 ns
======== ====== ========= ============= =============== ============== ================ ===============

What was learnt
---------------

Clock pins of the spare gates. With each spare gate's clock pin on the tree (spares-1), the insertion
delay of ``clk`` rose from 1.59 to 1.99 ns against spares-0, the ECO stage needed 147 more hold buffers and
221 more hold delay cells, and the cell area came out 27,054 um2 above spares-0 for 21,604 um2 of spares.
With the pin tied low (spares-2), the tree stayed at 1.58 to 1.75 ns. The plan therefore keeps every spare
off the tree, and a change that uses a spare flop takes its clock from a leaf with room.

Reset and scan enable. The review found the reset and scan enable trees built in clusters of exactly eight
loads, so no net near a group had room for a spare flop's pins (design review, R1). From r1 on the spare
step runs inside the placement stage before those trees are built, and puts the flop's reset and both test
enables on the nets whose trees follow.

Cell area. With the spares in, r1 had 765,082 um2 against the goal of 762,000 then in force. Neither a
smaller placement margin (m0.80) nor placement without timing drive (td0) cut it. Sharing the functional
tie cells over 80 um in place of 40 um took 6,584 tied pins from 1,251 ties to 914 (tie80), at no timing
cost, since a tie net carries a constant. The bus clock's two added groups (r4) then brought the ECO stage
805 hold buffers for 19 ends that missed hold, because the layout tool's hold repair pads every end near
the margin too. With ``-hold_missed_only`` (holda) it put in 20, and the cell area fell to 758,700 um2
against the goal of 763,000. The sign-off then read the worst hold at +0.035 ns, where release 1.2 had
+0.085 ns.

Power. The first release run on the layout of trial pins drew 11.009 mW against the goal of 11.0 mW
(release record). The sign-off's power check, run alone on the trials (about 90 s each), read 10.800 mW
for the same netlist without spares (ns2), 11.014 mW with power recovery on the logic (rp100, 1,331 cells
sized down), and 10.333 mW with the clock trees built from buffers up to ``sg13g2_buf_8`` (ctsB). The tree
of trial pins held 139 ``sg13g2_buf_16``, and the clock tree drew 0.17 mW more than release 1.1's. ctsA failed
the spares' clock leaf rule at the finishing stage (a leaf 325 um from a gate, against 300 um), so its power
was not measured. ctsB's setting
went into the release.

Slack correlation. On the release layout (ctsB's) the placement estimate was up to 1.055 ns optimistic on
9 endpoints in ``u_block_buf`` (release record). Trial sd held the clock tree stage's repair from sizing
cells down (``-skip_size_down``) and read 1.148 ns, with 69 endpoints over 0.291 ns, 10.356 mW and 763,148
um2. Trials V1 (``sg13g2_buf_16`` at the root only), V2 (buffers ``sg13g2_buf_2`` to ``sg13g2_buf_8``) and
V3 (``-load_ratio 0.7``) each left one spare gate 319 to 328 um from an ungated clock net with room, against
the rule's 300 um, so their layouts were not finished and their correlation not measured. None landed.

A leaf by each group. Trial r5 hung every spare gate on its clock before the tree was built and tied it off
again after, so as to leave a leaf with room by each group. The ungated leaves with room then passed 27.1 um
from a gate at the median and 177.1 um at most, against 28.4 and 177.6 um in r4, while the insertion delay
rose by 0.10 to 0.14 ns and the tree stage put in 380 hold buffers against 289. It did not land.

What failed on the way
----------------------

* The first spare stage ran after placement as a stage of its own and placed groups straight from global
  placement, where three classifier registers still stood over bank 2 and had no grid point within reach.
  The stage now legalizes first.
* Greedy choice alone put groups 27 and 28 of the first trial 20 um apart. A pass now drops every group
  whose registers all have another.
* The spare rules failed the first trials at the finishing stage: two flops whose clock reached them
  through a buffer that the tree builder had put below their gate (the rule now follows buffers), tie nets
  up to 42.7 um across after legalization against the 40 um span then set (ties are now made after the
  group is legalized), and a spread of 29.1 um against a first limit of 25 um (the limit is 30 um, and the
  reach was cut from 90 to 65 um to keep a whole group within 100 um).
* The flow's check of unclocked registers failed on the spare flops, whose gates are tied off. It now names
  them and passes. It was seen to fail on a functional flop with its clock cut.
* The rule for a clock leaf with room failed r4 at first, when it measured to the leaf's driver (one gate
  289 um away). It now measures to the nearest pin of the leaf net, where a change would join it.
* The clock-domain and clock-leaf rules were seen to fail on r4's layout with stricter settings: six groups
  wanted by the ``hclk`` registers (four found), and a leaf reach of 100 um (five gates beyond).

Top through placement (t1 to t4)
================================

The top was placed with the partition's placed abstract, four frame-store
SRAMs standing on end from the south edge of the middle section, and the
spine along the whole north edge. The outline is 6426.2 x 1285.2 um at 5:1.
Its height is the partition's 990.4 um, three port-buffer rows and halo,
the 249.5 um spine and margins. The spine height comes from about 400
wires just west of the middle at half of the Metal3 and Metal5 tracks that
remain after the global-route adjustments (3.21 tracks/um together).

t1: the first trial global route overflowed in 5,244 gcells, every one on the SRAM
columns. The SRAMs' supply pins run east to west once they stand on end, so
each TopMetal1 strap needs a Metal5 via pad at every pin it crosses, and the
full cut arrays left no Metal5 room where the outer macros' buses cross
their neighbours. The via arrays were cut to two rows of cuts. The placer
had also pulled about 207 tie cells of each outer SRAM into the band; those
ties are now placed fixed beside their pins.

t2: a later placement, on the partition's abstract rebuilt at depth 12,
read -2.16 ns on the merge's compare stage:

::

   u_merge.order[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.90   10.07   -2.16 (VIOLATED)
   u_merge.order[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.88    9.08   -1.20 (VIOLATED)

The path starts at a staging timestamp-queue pointer, reads the queue, and
makes a wrapped 32-bit compare, about 41 gate levels and 4.9 ns of cells.
It doubles in length because the four staging buffers spread over about
550 x 420 um of the band.

t3: after repair the slack is -0.13 ns (TNS -0.15 ns, two endpoints), inside
the 5% of the period aimed at for this stage. The result moved between
-0.6 and -2.2 ns with small placement changes, so it is not yet robust.
Registering the next head timestamp in ``brx_staging`` would remove the
queue read from this path.

========================  ============
path                      slack (ns)
========================  ============
merge compare             -0.13
SRAM read, FS0 to FS3     +0.57 to +0.64
partition words to merge  +5.3
delay maxima              +3.6
register bus              +4.0 to +4.5
broadcast                 +5.8
``egr_ready``             +1.0
egress outputs            +2.9
========================  ============

With global-route parasitics the WNS reads -0.85 ns. Of the spine, 568 nets
cross just west of the middle and 462 just east, 73% of the adjusted tracks
rather than half. A trial global route on t3 still gave 0.0% overflow with
3 overflowed gcells, on one net over FS3. The plan's rule (half the tracks)
would need a 352 um spine and an outline of about 6948 x 1390 um.

Not checked: hold repair, the clock tree and routing of the top.

t4: the bench's cyclic-order case showed that the merge's compare resolved
stamps exactly half the range apart to the lower carrier, against the
specification's pair rule. The compare now takes only the sign of
(b - a), which also drops the 32-bit zero detect. The compare stage went
from -0.13 to +2.60 ns, and the worst path is now the time base's 32-bit
add, mapped as a ripple-carry chain of about 40 gates:

::

   worst slack max -0.36
   tns max -0.96
   u_time_base.low[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.89    8.25   -0.36 (VIOLATED)
   class: merge compare stage     2.601 ns  u_staging3.time_read_pointer[0] -> u_merge.order[4]

=====================  ==============  ==============
path                   t3 (ns)         t4 (ns)
=====================  ==============  ==============
worst (WNS)            -0.13           -0.36
merge compare          -0.13           +2.60
time base add          not worst       -0.36
SRAM read, FS0 to FS3  +0.57 to +0.64  +0.62 to +0.74
``egr_ready``          +1.0            +1.54
egress outputs         +2.9            +2.98
=====================  ==============  ==============

Both are inside the 5% of the period aimed at for placement. The time
base's add can be split over two cycles, since the target changes only
once per sample tick, or given a faster adder mapping. Synthesis gave
15,405 cells of the top's own logic without buffers and ties.

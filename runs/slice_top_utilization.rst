Slice top utilization and the spine's wiring
============================================

The slice top is routed at 26.6% utilization against the 56% target (rel2, the layout of
int4a). Its spine is 36.18 um high because the buses along it and its supply stacks need that
height, while its cells at 56% would fill 9.76 um (record Slice spine sized by its wiring).
slice-o1 took the spine one strap pitch lower with half of the spine's stacks (record Slice
outline against the area goal). We made two more attempts to carry the spine's wiring in less
height and judged each at the global route after the clock tree and the repair on global
routes, the stage that make builds as 5_1_groute.

Every run starts from rel2's synthesis and bank views and goes from the floorplan to that stage
with three threads, in a folder of its own under the build (``make SLICE_OUT=...``). A run
repeats exactly, but each spine height and grid places differently, and the global route
follows the placement by far more than the changes tried here. Each configuration therefore ran
on three placements: a is the flow's own, b and c had the placer's random seed set to 2 and 3
for that run alone, which no setting of the flow does. slice-u1a is rel2's own route made again
on this branch. Its DEFs, and those of the same run with the flow of commit c15c78c, are
identical to rel2's from the floorplan to the global route.

Figures are at SS in func mode, from the flow's reports. Overflow is the final total of the
second global route in tracks. The overflow and free tracks by region come from
``make congestion-slice``, which reads the router's gcell grid. Free tracks are a region's
tracks across it that the route left free after the router's reserve, as a mean over the
columns. Top utilization is the top's cell area over its free rows at the global route.

Where the spine's tracks go
---------------------------

In rel2's route (slice-u1a) the spine holds 1,783 of the 1,883 tracks over:

.. code-block:: text

   region        M2 free  M4 free  M6 free  M2 over  M3 over  M4 over  M5 over  M6 over  M7 over
   edge rows        25.9     20.8     14.4       19        0       35        0       33        0
   south band        9.8      8.1    357.8        0        0        0        0        0        0
   south foot        4.8      3.8     67.2        1        0        1        0        2        1
   spine           159.5    128.3     75.5      167        0      779        0      837        0
   north foot        4.1      3.4     78.1        0        0        0        0        8        0
   north band        9.8      8.1    357.0        0        0        0        0        0        0

The bands' M6 above their feet keeps 357 free tracks in each row and carries almost no bus. Of
the 837 tracks over on the spine's M6, 685 lie in the 20 of its 65 gcell rows that hold the M6
pads of the spine's stacks from M5 to M8. There are 988 such stacks, one at every M5 strap of a
net under each of the 13 M8 straps in the spine, and each pad closes about five M6 tracks.

Attempt 1: the buses on M6 and M7
---------------------------------

At legal placement every signal net of at least 60 um with all its pins in the spine was kept
to M6 and M7, 3,266 to 3,479 nets. The router keeps that rule through the clock tree and hands
it on to the nets behind repair's buffers. Over the banks only M6 and M7 are open to the top,
so these nets could take the bands' M6, and the spine's M2 and M4 stayed for the cells. The
change was ``slice(spine_net_length) 60`` with a rule in the slice's placement and a router
hook. It was committed as fc9e92b and e313a47 and reverted in 2e4ed44 and 240cf39.

The router kept the nets in the spine. The bands' M6 gave up only 40 to 60 free tracks a row at
36.18 um (299.6 to 318.9 free, as a mean of the two rows) and 55 to 75 at 30.78 um (283.2 to
303.1 free). A lower spine alone already sends 17 to 60 wires a row there (slice-u2, 297.4 to
340.0 free). The load went to the spine's M6 and to M7 in the feet. The feet overflowed by 106
to 426 tracks at 36.18 um against 7 to 13 in the reference, and by 75 to 802 at 30.78 um
against 24 to 137. The global route's total came out lower than the reference's in five of the
six placements, but the detailed route failed:

- slice-u4a (36.18 um) ended after three rounds with 101,462 violations. Of those written to
  the violation report, 82,220 lie in the spine more than 2 um from its edges, and most are shorts on M6
  and cut spacing on V6. Extraction refused the layout, so the repair did not run.
- slice-u9c (both attempts at 30.78 um) ended the same way with 105,422 violations.

Timing at the global route was worse as well. At 36.18 um TNS read -355 to -10,090 ps against
-190 to -235 ps in the reference.

Attempt 2: half of the spine's stacks
-------------------------------------

With ``slice(spine_stack_step) 2`` (commit c15c78c, 1 by default) the stacks from M5 to M8 stay
on every second M8 strap of each net in the spine, the lowest and the highest always. At
36.18 um 608 of the 988 stacks stay, on 8 of the 13 straps, and at 30.78 um 532 of 836.
slice-o1 dropped the stacks of every second M5 strap instead, which leaves each row of pads in
place. Here whole rows of pads go, so the M6 tracks under them run the spine's whole length.

At 36.18 um the overflow fell in two of three placements (515, 1,313 and 244 against 1,883, 887
and 2,154). In the gcell rows whose pads it removes, the spine's M6 overflow fell from 174 to
274 tracks to 0 to 15 in all three. What is left lies in the rows of the kept pads and on M4.
slice-u6a routed in detail with no violation. Its repair on extracted wires ended at -14.1 ps
setup and +12.2 ps hold, on ``rsp_ready`` into the response crossbar's out gate, the path of
the pending setup row. rel2 ends that step at +9.0 ps.

Setup at the global route read -94.4, -66.1 and -38.4 ps against -36.9, -35.0 and -29.5 ps.
The worst ends are the long paths of the earlier records: ``rsp_ready`` and ``req_valid`` into
the port clock gates, scan inputs of banks 3 and 7, and request data from the head register
into banks 0 and 4. Between the three placements of attempt 2 alone they moved by 56 ps, so
three placements do not tell whether the grid costs timing.

At 30.78 um the attempt did not help (4,852, 5,441 and 4,737 over, 3,180 to 3,549 of them in the
spine), and at 25.38 um slice-u8a overflowed by 10,858.

IR cost, estimated
^^^^^^^^^^^^^^^^^^

The sheet model of the plan (Thelxinoe slice plan, Power grid) covers the M8 and M9 mesh, which
this change leaves alone. It acts on the path from the spine's M5 straps to M8, estimated here
with all of the top's 21 mA in the spine as a bound:

- 76 M5 straps of each net share it, 0.28 mA a strap or 7.9 uA for each um of its 35.1 um.
- A strap of 0.12 um has 3.86 ohm per um (0.46 ohm a square on M5, from the kit's wire values
  for the router). Between stacks 5.4 um apart it drops 0.11 mV at the middle, and 0.44 mV with
  10.8 um between stacks.
- A stack has four cuts on each of V5 (11.8 ohm a cut), V6 and V7 (8.2 ohm), 7.05 ohm in all.
  It carries 43 uA with every strap stacked (0.30 mV) and 85 uA with half (0.60 mV).

The farthest spine cell therefore loses about 0.63 mV more, which takes the plan's estimate for
the top from 10.5 to about 11.1 mV (1.59% of the supply), within the top's share of 12.6 mV but
over the 0.5 mV that the budget gives the top's rails. Sign-off's ir check was not run, because
the attempt was not adopted.

The spine one pitch lower
-------------------------

At 30.78 um every configuration overflowed in all three placements, by 1,144 to 7,000 tracks,
and missed setup by 51 to 220 ps at the global route. The spine itself carried its wiring in
some placements (79 tracks over in slice-u2a, 63 in slice-u9a) and not in others (3,751 and
5,976 in slice-u2b and slice-u2c). The edge rows overflowed in every run, by 718 to 1,694 tracks
against 64 to 456 at 36.18 um. In the six runs whose map we read, 73 to 99% of it lay between x
270 and 350 um. The congestion report of slice-u2a names the request's write data and mask ports
there, and the repeaters behind them, whose chains run along the edge rows from a pin to a
register that stands east or west of it. Nets in the edge rows that span more than 20 um add up
to 12,300 to 13,100 um at 30.78 um (slice-u2, slice-u5a and slice-u7a) against 10,600 to
11,500 um at 36.18 um (slice-u1).

slice-u2a, the reference at 30.78 um, routed in detail with no violation. Its repair on
extracted wires left -324.5 ps setup on ``req_wdata[296]`` into the head register, 312 um from
its pin, and -9.1 ps of hold.

Before and after
----------------

===========  ========  ======================  =======================  ===================  ========================  =============
Run          Spine     Change                  Overflow a, b, c         Spine overflow       WNS at global route (ps)  Top util.
===========  ========  ======================  =======================  ===================  ========================  =============
slice-u1     36.18 um  none (rel2's flow)      1,883, 887, 2,154        1,783, 767, 1,755    -36.9, -35.0, -29.5       24.9 to 26.0%
slice-u4     36.18 um  attempt 1               1,200, 299, 1,581        709, 85, 756         -103.8, -114.5, -49.8     25.3 to 26.4%
slice-u6     36.18 um  attempt 2               515, 1,313, 244          431, 1,127, 67       -94.4, -66.1, -38.4       25.4 to 26.5%
slice-u2     30.78 um  none                    1,374, 5,417, 7,000      79, 3,751, 5,976     -130.8, -84.3, -219.3     30.8 to 31.3%
slice-u5     30.78 um  attempt 1               1,442, 3,626, 1,528      113, 1,477, 343      -157.8, -163.2, -168.7    31.2 to 32.5%
slice-u7     30.78 um  attempt 2               4,852, 5,441, 4,737      3,285, 3,549, 3,180  -117.5, -109.7, -50.8     30.4 to 32.0%
slice-u9     30.78 um  attempts 1 and 2        1,499, 3,505, 1,144      63, 1,127, 152       -148.6, -168.2, -74.1     30.7 to 33.3%
slice-u3a    25.38 um  none                    12,256                   3,243                -313.0                    40.4%
slice-u8a    25.38 um  attempt 2               10,858                   2,434                -187.7                    38.1%
===========  ========  ======================  =======================  ===================  ========================  =============

=========  ===================================  =============  ============  ==========
Run        Detailed route and repair            Violations     Setup WNS     Hold WNS
=========  ===================================  =============  ============  ==========
rel2       36.18 um, as committed               0              +9.0 ps       +11.9 ps
slice-u6a  36.18 um, attempt 2                  0              -14.1 ps      +12.2 ps
slice-u4a  36.18 um, attempt 1                  101,462        not run       not run
slice-u2a  30.78 um                             0              -324.5 ps     -9.1 ps
slice-u9c  30.78 um, attempts 1 and 2           105,422        not run       not run
=========  ===================================  =============  ============  ==========

What the attempts allow
-----------------------

- Attempt 1 allows no height. It fails the detailed route at 36.18 um already, because the
  router keeps the long nets on the spine's M6 instead of taking the bands.
- Attempt 2 allows 36.18 um, as now. It takes away the overflow under the stacks it removes
  but does not carry the spine a strap pitch lower.
- A spine of 30.78 um would raise the top's utilization to about 31% at the global route. It
  fails first in the edge rows, where the request port's input chains run along the edge,
  which neither attempt touches.

Neither attempt is adopted. ``slice(spine_stack_step)`` stays at 1. With the outline of whole
bump pitches the slice stays 500 um high whatever the spine, so attempt 2 is only worth taking
at the height that outline leaves, if its global route runs short of M6 in the spine, and only
after a routed sign-off IR run.

Failed or not checked
---------------------

- No run reached zero overflow at any height or with any change.
- Sign-off's ir check was not run. The IR cost of attempt 2 rests on the estimate above.
- One detailed route for each of four configurations only. Attempt 2 at 30.78 um and attempt 1
  at 30.78 um alone were not routed in detail.
- The shift hold step, the final step and sign-off were not run on any attempt.
- Placements b and c can be made again only with the placer's seed changed by hand.
- All runs keep rel2's width and bank (407.268 um wide, 491.4 um high at 36.18 um). The outline
  of 400 x 500 um and a spine of 19.98 um were not tried.

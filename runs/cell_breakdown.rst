Cell breakdown from synthesis to route
======================================

The bank's cells grow by about a quarter and the top's by about half again after synthesis, so
we counted both levels by kind at every stage. ``make cell-breakdown`` (scripts/cell_breakdown.tcl)
reads the synthesized netlist and each stage's DEF and sorts every cell: sequential (flops,
latches, clock gates), hold (named by the flow's hold repair), clock tree (named by the tree
builder and the pclk delay chain), buffers and inverters (the rest of them, mostly port,
repair and scan-enable buffers) and logic. Taps and fillers are left out. Areas are in um2.

Build int1 (commit 291003b, both levels from synthesis, 8 threads):

=====  ==========  =============  =============  =============  ===========  ===========  =============
level  stage       sequential     logic          buffers        hold         clock tree   all
=====  ==========  =============  =============  =============  ===========  ===========  =============
bank   synthesis   9,852 / 2872   23,152 / 2745  9,146 / 428    0            0            42,150 / 6045
bank   scan        9,856 / 3593   23,152 / 2750  12,887 / 678   0            0            45,895 / 7021
bank   placed      9,856 / 3597   23,141 / 2753  13,965 / 768   0            0            46,962 / 7117
bank   tree        9,856 / 3595   23,190 / 2759  13,957 / 772   3,886 / 291  610 / 124    51,499 / 7541
bank   final       9,856 / 3598   23,195 / 2760  14,139 / 795   4,956 / 383  610 / 124    52,756 / 7661
slice  synthesis   3,668 / 1071   5,581 / 718    3,813 / 169    0            0            13,062 / 1959
slice  scan        3,706 / 1342   5,581 / 720    11,987 / 992   0            0            21,274 / 3054
slice  placed      3,706 / 1346   6,704 / 770    12,873 / 1070  0            0            23,283 / 3187
slice  tree        3,706 / 1346   6,710 / 771    12,985 / 1082  1,851 / 143  303 / 60     25,555 / 3402
slice  final       3,706 / 1357   6,710 / 784    14,563 / 1272  5,630 / 477  303 / 59     30,912 / 3948
=====  ==========  =============  =============  =============  ===========  ===========  =============

(The slice's rows are the top's own cells, banks aside.)

Build int3 (commit 1707841, with the write-rate change and the bank's ``req_valid`` budget,
both levels from synthesis, 8 and 6 threads):

=====  ==========  =============  =============  =============  ===========  ===========  =============
level  stage       sequential     logic          buffers        hold         clock tree   all
=====  ==========  =============  =============  =============  ===========  ===========  =============
bank   synthesis   9,850 / 2872   22,905 / 2727  9,150 / 430    0            0            41,905 / 6028
bank   scan        9,854 / 3597   22,905 / 2735  12,855 / 682   0            0            45,614 / 7013
bank   placed      9,854 / 3598   22,905 / 2735  14,478 / 825   0            0            47,237 / 7157
bank   tree        9,854 / 3595   22,985 / 2744  14,239 / 816   5,308 / 409  649 / 149    53,035 / 7713
bank   final       9,854 / 3598   22,985 / 2747  14,311 / 840   6,405 / 520  649 / 149    54,204 / 7855
slice  synthesis   3,668 / 1071   5,585 / 718    3,597 / 160    0            0            12,850 / 1949
slice  scan        3,705 / 1338   5,585 / 720    11,751 / 987   0            0            21,041 / 3044
slice  placed      3,705 / 1338   6,708 / 769    12,606 / 1057  0            0            23,019 / 3163
slice  tree        3,705 / 1340   6,715 / 770    12,702 / 1068  1,666 / 126  297 / 65     25,085 / 3368
slice  final       3,705 / 1350   6,726 / 779    14,534 / 1249  4,088 / 351  297 / 64     29,350 / 3794
=====  ==========  =============  =============  =============  ===========  ===========  =============


Release build rel2 (commit d689e74, layouts of int4a with the bank's outputs at 560 ps, from a
clean checkout, 8 threads):

=====  ==========  =============  =============  =============  ===========  ===========  =============
level  stage       sequential     logic          buffers        hold         clock tree   all
=====  ==========  =============  =============  =============  ===========  ===========  =============
bank   synthesis   9,850 / 2872   23,432 / 2769  9,221 / 432    0            0            42,503 / 6073
bank   scan        9,854 / 3594   23,432 / 2776  12,886 / 674   0            0            46,172 / 7045
bank   placed      9,854 / 3595   23,512 / 2785  14,339 / 836   0            0            47,705 / 7216
bank   tree        9,854 / 3599   23,449 / 2784  14,060 / 808   6,133 / 477  622 / 141    54,118 / 7809
bank   final       9,854 / 3601   23,449 / 2784  14,283 / 835   7,416 / 593  622 / 141    55,624 / 7955
slice  synthesis   3,668 / 1071   5,603 / 722    3,757 / 167    0            0            13,028 / 1960
slice  scan        3,705 / 1338   5,603 / 724    11,802 / 974   0            0            21,110 / 3035
slice  placed      3,705 / 1338   6,727 / 776    12,707 / 1053  0            0            23,139 / 3168
slice  tree        3,705 / 1341   6,732 / 776    12,870 / 1060  1,747 / 135  316 / 66     25,370 / 3378
slice  final       3,705 / 1355   6,730 / 804    14,176 / 1307  5,389 / 459  316 / 64     30,316 / 3988
=====  ==========  =============  =============  =============  ===========  ===========  =============

From int3 to rel2 the bank gained about 1,000 hold cells (593 against 520 um2) and the top 966
cells. The changes between them are the bank's output delay of 560 ps, its pins' new clearance
from the M5 straps and the wide ``rsp_ready`` wire; which of them added the cells was not
separated.

- Bank, +27% in area from synthesis to the final layout. Scan costs most of it: the scan twins
  are 25% larger than the plain flops (+721 um2), and the stitching and placement repair add
  about 4,800 buffers (+340 um2). Hold repair adds 4,956 cells (383 um2), mostly on scan paths
  and at the SRAM inputs, and the clock tree 124 um2.
- Top, +102%. The port and spine buffers come in at the first global placement (8,174 cells,
  +823 um2): every port wire and every bus into a bank is buffered along the spine. Hold repair
  then adds 5,630 cells (477 um2), most of them on the bank inputs, whose hold the banks'
  views ask for against the top's earlier clock.
- The figures of bank-r2 and slice-r3 (before the write-rate change, same script) were
  4,807 to 6,108 um2 for the bank and 1,934 to 3,913 um2 for the top. The write-rate change
  moved the bank's routed cell area from 6,108 to 7,661 um2 (+25%).

Release build rel3 (commit bf845f1, the 400 x 500 um outline with the bank at 98.064 um and the new
port handshake, 8 threads; ``make cell-breakdown`` in the release):

=====  ==========  =============  =============  =============  ===========  ===========  =============
level  stage       sequential     logic          buffers        hold         clock tree   all
=====  ==========  =============  =============  =============  ===========  ===========  =============
bank   synthesis   9,850 / 2872   23,432 / 2769  9,221 / 432    0            0            42,503 / 6072
bank   scan        9,854 / 3593   23,432 / 2775  12,958 / 675   0            0            46,244 / 7042
bank   placed      9,854 / 3596   23,510 / 2788  14,178 / 809   0            0            47,542 / 7192
bank   tree        9,854 / 3602   23,510 / 2788  14,081 / 807   6,193 / 479  632 / 143    54,270 / 7818
bank   final       9,854 / 3607   23,519 / 2790  14,434 / 854   7,996 / 642  632 / 125    56,435 / 8018
slice  synthesis   3,668 / 1071   6,164 / 785    3,559 / 158    0            0            13,391 / 2015
slice  scan        3,706 / 1340   6,164 / 787    12,217 / 1008  0            0            22,087 / 3135
slice  placed      3,706 / 1345   7,288 / 841    13,262 / 1137  0            0            24,256 / 3324
slice  tree        3,706 / 1346   7,289 / 841    13,134 / 1117  3,717 / 296  400 / 74     28,246 / 3675
slice  final       3,706 / 1366   7,292 / 844    13,678 / 1239  5,808 / 485  400 / 66     30,884 / 4000
=====  ==========  =============  =============  =============  ===========  ===========  =============

Against rel2 the bank has 811 more routed cells (+63 um2 of area), most of them hold buffers
(7,996 against 7,416) in the narrower floorplan. The top has 363 more cells at synthesis (13,391
against 13,028), from the out entry's and the steering's new selects, and 568 more routed.

Release build rel5 (commit 672d087, the slice's ECO step on the routed slice, 8 threads;
``make cell-breakdown`` in the release):

=====  ==========  =============  =============  =============  ===========  ===========  =============
level  stage       sequential     logic          buffers        hold         clock tree   all
=====  ==========  =============  =============  =============  ===========  ===========  =============
bank   synthesis   9,850 / 2872   23,432 / 2769  9,221 / 432    0            0            42,503 / 6072
bank   scan        9,854 / 3593   23,432 / 2775  12,958 / 675   0            0            46,244 / 7042
bank   placed      9,854 / 3596   23,510 / 2788  14,178 / 809   0            0            47,542 / 7192
bank   tree        9,854 / 3602   23,510 / 2788  14,081 / 807   6,193 / 479  632 / 143    54,270 / 7818
bank   final       9,854 / 3607   23,519 / 2790  14,434 / 854   7,996 / 642  632 / 125    56,435 / 8018
slice  synthesis   3,668 / 1071   6,164 / 785    3,559 / 158    0            0            13,391 / 2015
slice  scan        3,706 / 1340   6,164 / 787    12,217 / 1008  0            0            22,087 / 3135
slice  placed      3,706 / 1346   7,288 / 841    13,258 / 1136  0            0            24,252 / 3323
slice  tree        3,706 / 1348   7,290 / 842    13,067 / 1116  3,856 / 312  392 / 70     28,311 / 3688
slice  final       3,706 / 1360   7,318 / 847    14,523 / 1265  5,731 / 486  398 / 70     31,676 / 4028
=====  ==========  =============  =============  =============  ===========  ===========  =============

The bank equals rel3's. The top's final count is 792 cells more than rel3's (31,676 against
30,884, +28 um2), mostly buffers (14,523 against 13,678), with 77 fewer hold buffers (5,731
against 5,808). The flow changed from the tree on (no delay at the tree, 20 ps of routed setup
margin, the ECO step and its repair); the count was not split by these causes. The ECO's
stronger drivers replace cells in place.

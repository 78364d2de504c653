====
Runs
====

Each row is one run of the flow on the commit named. Slack is at the slow
corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold,
with 30 ps setup and 10 ps hold uncertainty and 5% derates. Figures before
routing use estimated wires. Pictures of the layouts are in this folder.

================  =======  =============  ==========  ========  ==========  =========  ===  ============
Run               Commit   Stage reached  WNS (ps)    TNS (ns)  Hold (ps)   Overflow   DRC  Area (um2)
================  =======  =============  ==========  ========  ==========  =========  ===  ============
tile trial synth  b2d13e1  synthesis      met (iii)   0         n/a         n/a        n/a  1,686.7
tile place 1      f3460f3  detailed pl.   +51.8       0         +3.0 (i)    n/a        n/a  1,946
tile route 1      f3460f3  final          +32.6       0         +5.5        0 (ii)     0    2,106
top trial synth   dc1eeff  synthesis      met (iii)   n/a       n/a         n/a        n/a  n/a
top place 1       66e00c0  detailed pl.   -560.9      -115.0    -1.8        see (v)    n/a  51,243 (vi)
top place 2       b5b8195  detailed pl.   -260.7      -20.8     -6.3        n/a        n/a  n/a
tile route 2      38a1052  final          +37.6 (iv)  0         +6.5 (iv)   0 (ii)     0    2,102
top place 3       9750fea  detailed pl.   -9.0        -0.03     n/a         n/a        n/a  52,355 (vi)
top route 1       40c032f  final          -9.5 (iv)   -0.01     +9.1 (iv)   275 (vii)  1    n/r
top route 2       14c6453  final          +17.4       0         +8.6        n/r        0    n/r
top route 3       dda8745  final          +21.4       0         +7.9        262 (vii)  0    51,764 (vi)
top place 4       8d11499  detailed pl.   +44.4 (i)   0         n/a         n/a        n/a  n/a
tile route 3      fc0b945  final          +32.7       0         +10.9       n/r        0    2,130
top route 4       fc0b945  final (viii)   +21.6       0         +10.2       n/r        0    n/r
top route 5       fc0b945  ECO (ix)       -16.0       n/r       +8.4        n/r        0    n/r
top route 6       a87a24f  final          -10.9       -0.02     +9.0        n/r        0    n/r
top route 7       891a9bf  final          +32.1       0         +6.5        n/r        0    n/r
top route 8       82cc30c  ECO            +32.0       0         +14.5       n/r        0    n/r
top route 9       0f6d155  ECO            +18.1       0         +12.8       n/r        0    n/r
tile release      0f6d155  final          +37.6 (iv)  0         +6.5 (iv)   n/r        0    2,102
top release       0f6d155  final          +12.3 (iv)  0         +12.2 (iv)  n/r        0    5,208
tile release 2    5d9f2b6  final          +37.6 (iv)  0         +6.5 (iv)   n/r        0    2,102
top release 2     5d9f2b6  final          +12.3 (iv)  0         +12.2 (iv)  n/r        0    5,208
tile release 3    518684c  final          +41.5 (iv)  0         +9.3 (iv)   n/r        0    2,032
top release 3     518684c  final          +16.6 (iv)  0         +13.0 (iv)  n/r        0    5,103
top change 1.2    1c64f7d  final (x)      +16.5 (iv)  0         +13.0 (iv)  n/r        0    5,120
top rebuild 1.2   15debbf  final (xi)     +16.5 (iv)  0         +13.0 (iv)  n/r        0    5,120
tile spare 1.3    e6dc70c  final (xii)    +41.5 (iv)  0         +9.3 (iv)   n/r        0    2,047
top spare 1.3     e6dc70c  final (xii)    +18.3 (iv)  0         +12.9 (iv)  n/r        0    5,194
tile spare 1.3 r  c19f961  final (xiii)   +41.5 (iv)  0         +9.3 (iv)   n/r        0    2,047
top spare 1.3 r   c19f961  final (xiii)   +7.7 (iv)   0         +13.2 (iv)  n/r        0    5,194
top metal 1.4     bc0c06a  final (xiv)    +7.7 (iv)   0         +13.2 (iv)  n/r        0    5,194
top metal 1.4 r   bda7bc5  final (xv)     +7.7 (iv)   0         +13.2 (iv)  n/r        0    5,194
top metal 1.4 r2  6da045c  final (xvi)    +7.7 (iv)   0         +13.2 (iv)  n/r        0    5,194
================  =======  =============  ==========  ========  ==========  =========  ===  ============

(i) ideal clocks. (ii) global route ended with overflow on 4 to 6 gcell
edges that all had free tracks after the layer adjustment; detailed routing
finished with no violation. (iii) the synthesis estimate of the layout (tile and top alike); its
ideal, unbuffered report shows -759 ps on the clear fan-out, which
placement buffers. Top slack is to registers and memories; paths from
``scan_in`` through a tile to ``scan_out`` miss by 526.7 ps until the
chains are stitched (record Top floorplan). (v) east-west usage
of the band zones at the first global route, in the record Top floorplan.
(vi) cells and macros over the core, 59% utilization. (iv) from the
whole sign-off run, whose record names it. (vii) tracks over the global
router's capacity after the layer adjustment, at the top's detailed-routed
runs; every gcell edge still had free tracks, and detailed routing took
them. (viii) the routed layout of top route 3 taken through the ECO step,
with the tile's views from before the tile's ECO. (ix) the ECO step
stopped on negative setup slack (record Routed ECO). (x) release 1.2's
change of the routed top of release 1.1 (record Release 1.2 change).
(xi) the same layout rebuilt from a clean checkout on a new machine, every
figure equal to the row above (record Release 1.2 rebuilt, and capture
timing). (xii) the first pass of release 1.3 on the working build of run
R-15debbf, spare cells in the tile and, at the top, the capture fix, the
restitch and spare cells; both pass the sign-off, and the top misses the
block's skew and three targets of the change (record Release 1.3, first
pass). (xiii) release 1.3 from a clean checkout, with the capture fix as a
patch of the reset controller (record Release 1.3). (xiv) release 1.4, the
metal-only change of release 1.3's top, on the working build: its record
run wrote the figures of runs/signoff.csv (record Release 1.4). (xv) the
same from a clean checkout in ``make signoff``. (xvi) the same layouts
rebuilt from a clean checkout with the hold cut between the clocks given a
reason for each mode, every figure equal to the row above (record Capture
between the clocks).
n/r: not recorded.

The candidate layouts of release 1.1, each built to GDS, are in the record
Recovery.

Records
=======

The records, one for each run that decided something:

* Trial synthesis
* Tile layout
* Top floorplan
* Tile sign-off
* Top sign-off
* Routed ECO
* Hand-over
* Power
* Top zone usage
* Closure
* Release 1.0 sign-off
* Recovery
* Release 1.1 sign-off
* Release 1.2 change
* Release 1.2 rebuilt, and capture timing
* Release 1.3, first pass
* Release 1.3
* Release 1.4
* Capture between the clocks

The pictures are drawn by ``flow/picture.tcl`` and
``flow/tuberose_scr/picture.tcl`` in ``make tile`` and ``make top``, and the
routed top's is scaled to 1,100 pixels wide by ImageMagick's ``convert``.
The picture of release 1.2's change marks the cells that it added, drawn by
``flow/tuberose_scr/eco_picture.tcl`` in ``make eco-picture`` and scaled the
same way. The pictures of release 1.3 and its first pass mark the spare
cells and the top's other new cells, drawn by the same script in ``make
spare-pictures``; the top's is scaled to 1,400 pixels wide.
The picture of release 1.4 marks the used spare cells, drawn by the same
script in ``make metal-pictures`` and scaled to 1,400 pixels wide by
``convert``.

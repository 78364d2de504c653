===============
Top zone usage
===============

The first global route of the placed top uses 85.8% of the horizontal tracks
at the worst cut of the western neighbor-state zone, 72.0% in the eastern
one and 78.1% in the chunk-buffer zone, against a limit of 70% (record Top
floorplan). This record finds where those wires come from. No layout was
changed or rerun.

The databases are those of the README: the placed top (``3_5_place_dp``,
commit 8d11499) with its first global route (``3_6_route_check``, from
``make route-check-top``) and the routed top (``6_final``, commit dda8745,
rebuilt unchanged by f9b8760). The analysis is ``make zone-usage`` on commit
bc36a10, with ``ANALYSIS_ACTIVITY`` set to the activity folder of the routed
netlists, whose hashes it checks before the power run. It writes to
``build/analysis``:

* ``cells/STEP.txt``, every instance of each saved step with its master,
  area and place.
* ``cell_power.txt``, the power of every leaf cell of the top at full write.
* ``zone_nets.txt``, every net with a horizontal guide over the band, with
  the named registers, memory pins, tile pins or ports at both ends of its
  logic cone, through any repeaters and unnamed gates.
* ``cell_classes.txt`` and ``zone_buses.txt``, the tables below.

Cells by the step that added them
=================================

A cell is synthesized if ``1_synth`` holds its name. Every other cell is
classed by the first step whose database holds it, its name and its master.
The names were read from the databases. Taps and end caps come from the tap
step, fillers and decaps from the fill step, port buffers (``input*``,
``output*``, and one ``port_input*`` of the clock tree step) and the scan
chain-end buffers (``scan_port_buffer_*``) from global placement. The cells
named ``rebuffer*`` that appear at global placement come from the design
repair of timing-driven placement. The placement log puts its area at +93.7%
of the movable cells. Repair at resizing adds ``max_length*`` and
``load_slew*`` buffers and the tie cells, which are named after the instance
whose pin they tie. The clock tree step adds the tree (``clkbuf_*``), and
its timing repair adds ``rebuffer*`` and ``remap*`` cells and the hold
buffers (``hold*``). The global route step repeats both repairs. The log
lines of each step are in Tools, Names of added cells. Resized cells keep
their names and class. No cell is left unclassified.

Power is that of the power-ratios check: both routed levels in one timing
graph at the typical corner, with the write workload's activity read whole
from the dump of the routed netlist (``write.vcd``, 3,071 core cycles), and
``report_power -instances`` on each leaf cell of the top. The group total is
151.21 mW, which equals the power-ratios check. The top's leaf cells take
68.92 mW of it and the tiles the rest. The memories show the Liberty figure
(37.07 mW), not the 14.2 mW that the plan derives from the access rates.
Taps, end caps, fillers and decaps are not in the netlist and have no power.

============================  ===========  ==========  ===========  ==========  ========
Class                         Placed       um2         Routed       um2         Write mW
============================  ===========  ==========  ===========  ==========  ========
synthesized logic             16,440       3,112.2     15,465       3,010.4     9.09
memories                      12           16,185.0    12           16,185.0    37.07
tiles                         8            30,215.6    8            30,215.6    n/a
taps and end caps             6,016        175.4       6,016        175.4       n/a
decaps                        0            0           76,699       19,610.4    n/a
fillers                       0            0           28,341       585.2       n/a
port buffers                  988          74.6        964          71.1        0.27
scan chain-end buffers        8            0.6         8            0.6         0.00
repair in global placement    24,656       2,304.3     13,759       1,090.4     13.99
fan-out and slew repair       1,221        154.5       249          19.0        0.13
tie cells                     97           4.2         97           4.2         0.00
clock tree                    0            0           1,137        113.7       4.27
timing repair                 0            0           5,992        459.9       2.75
hold repair                   0            0           5,174        418.3       1.34
all                           49,446       52,226.4    153,921      71,959.2    68.92
============================  ===========  ==========  ===========  ==========  ========

The placed top holds 43,430 instances besides its taps and end caps, 20 of
them macros and tiles. The README gives 42,746 placed cells, which does not
match this database. Placement adds 26,873 buffers to it, 25,652 at global
placement and 1,221 at resizing. Timing repair at the clock tree and global
route steps removes about 10,900 of the placement repair's buffers, but the
13,759 that stay draw more power than the synthesized logic (14.0 against
9.1 mW).

Wires across the band zones
===========================

The route check cuts the band every 2 um and counts, at each cut, every
horizontal guide (M2, M4 and M6, the horizontal layers from M2 to M7) that
covers it, against the tracks that no macro or supply wire covers. The
scripts here repeat that count exactly and split it. A guide counts as part
of a via stack when the net has the same box on a vertical layer. Every such
box in this route is one global-route cell (0.57 um) wide, at a pin or a
layer change, and uses no track across a cell edge. A run is a horizontal
guide outside a via stack, with overlapping boxes of one net and layer taken
once. A source is the net that a chain of repeaters starts from, so a bus
with more nets than sources crosses the cut in several branches of one
signal.

==========  ===========  =========  ======  =====  =======  ==========  ======
Zone        x (um)       Worst cut  Tracks  Wires  Worst %  Via stacks  Runs %
==========  ===========  =========  ======  =====  =======  ==========  ======
West I/O    0-45.9       9.0        6,951   2,858  41.1     n/r         n/r
State west  45.9-143.8   115.0      3,349   2,874  85.8     530         69.9
Hub         143.8-188.1  165.0      5,420   3,150  58.1     n/r         n/r
State east  188.1-301.0  199.0      3,349   2,411  72.0     385         60.4
Chunk       301.0-394.5  333.0      2,939   2,295  78.1     364         65.7
East I/O    394.5-418.5  399.0      6,951   3,817  54.9     n/r         n/r
==========  ===========  =========  ======  =====  =======  ==========  ======

n/r: not reported, the zone is under the limit. The tracks at the three
worst cuts are 846 on M2 and 750 on M4 (636 and 550 at the chunk cut), and
1,753 on M6. Beside the macros M2 and M4 are over-full: at x = 115 um they
carry 870 and 796 wires, while M6 carries 1,208.

The largest buses at the worst cut of each zone, with wires as the route
check counts them:

======================================  =====  =====  =====  =====  =======
Western zone, x = 115 um                Wires  %      Runs   Nets   Sources
======================================  =====  =====  =====  =====  =======
chunk data to tiles (``tile_data``)     662    19.8   529    494    370
neighbor-state read data                513    15.3   422    386    384
read path, seed to band registers       440    13.1   359    330    324
neighbor-state write data and address   352    10.5   303    284    276
neighbor state to tiles (``tile_nbr``)  349    10.4   278    261    128
write input                             281    8.4    227    206    200
tile settings                           140    4.2    120    112    57
tile costs                              65     1.9    51     45     45
scan                                    30     0.9    20     19     10
all (18 buses)                          2,874  85.8   2,341  2,166  1,818
======================================  =====  =====  =====  =====  =======

======================================  =====  =====  =====  =====  =======
Eastern zone, x = 199 um                Wires  %      Runs   Nets   Sources
======================================  =====  =====  =====  =====  =======
neighbor-state read data                804    24.0   677    620    619
read path, seed to band registers       416    12.4   351    331    324
chunk data to tiles                     360    10.7   300    282    268
neighbor-state write data and address   342    10.2   297    281    276
write-back                              91     2.7    80     77     77
registers and snapshot                  66     2.0    58     54     53
neighbor state to tiles                 57     1.7    42     38     29
all (18 buses)                          2,411  72.0   2,022  1,886  1,820
======================================  =====  =====  =====  =====  =======

======================================  =====  =====  =====  =====  =======
Chunk-buffer zone, x = 333 um           Wires  %      Runs   Nets   Sources
======================================  =====  =====  =====  =====  =======
read path, seed to band registers       414    14.1   350    325    324
chunk data to chunk buffers             393    13.4   337    300    252
chunk-buffer read data                  360    12.2   278    125    125
neighbor state to tiles                 257    8.7    224    215    107
saved state to write-back               233    7.9    194    176    170
write-back                              152    5.2    126    112    112
tile settings                           134    4.6    115    111    55
neighbor-state read data                117    4.0    99     91     90
all (18 buses)                          2,295  78.1   1,930  1,649  1,412
======================================  =====  =====  =====  =====  =======

At the three worst cuts 80% to 85% of the wires belong to nets driven by the
placement repair's buffers (2,449 of 2,874 in the western zone). Most of
these signals cross anyway, so the buffers matter through where their trees
branch, not through their number.

Cells in the zones
==================

Cells of the placed top whose center lies in the band, as count and um2. The
routed top's table is in ``zone_buses.txt``.

==========================  ========  ==========  =========  ==========  ==========  ========
Class                       West I/O  State west  Hub        State east  Chunk       East I/O
==========================  ========  ==========  =========  ==========  ==========  ========
synthesized logic           2005/537  2360/376    3767/659   2487/457    4846/725    975/358
memories                    0         4/5618      1/281      4/5618      3/4668      0
taps and end caps           952/28    838/24      1122/33    1576/46     812/24      716/21
port buffers                543/40    6/1         6/0        12/1        421/32      0
repair in global placement  1272/104  5481/531    4527/431   6695/648    6438/572    243/18
fan-out and slew repair     31/2      472/58      225/28     340/43      152/23      1/0
other added cells           0         8/0         70/3       18/1        9/0         0
==========================  ========  ==========  =========  ==========  ==========  ========

Causes
======

The gains below are counts of the nets that a change removes at the worst
cut, times the wires per net of that bus. They are estimates, not results of
a new route.

**Broadcasts branch in the hub.** Each broadcast copy feeds a column's top
and bottom tile, and the repair splits the two branches beside the hub
register, so both run across the zone. Of the ``tile_nbr`` nets at
x = 115 um, 105 lead to tile 4 alone and 101 to tile 0 alone. At x = 115 um copy 0
of ``tile_data`` crosses as 365 nets from 250 registers, copy 0 of
``tile_nbr`` as 261 nets from 128 and ``tile_base`` as 64 nets from 32.
At x = 333 um copy 1 of ``tile_nbr`` crosses as 215 nets from 107, and the chunk
data to the buffers as 300 nets from 252. A repeater plan with one trunk a
bit up to each column, split there into top and bottom tile, saves about 372
wires in the western zone (11.1 points), 231 in the chunk zone (7.9 points)
and about 1 point in the eastern one. The chunk-buffer read data has the
same fault, with 278 runs for 125 nets at x = 333 um, and a split near the
write-back would save up to 153 more wires (5.2 points).

**Neighbor-state read data is chosen in the hub.** The hub selects one of
eight 128-bit words (``state_read_data[read_macro]``), so every macro's word
travels to the hub. At x = 115 um the words of macros 0 to 2 cross as 386
nets. A first 4:1 level beside macros 0 to 3 would send 128 bits, which
saves about 343 wires (10.2 points). At x = 199 um the hub's share of the
read data crosses as 235 nets, and the select ``read_macro`` fans out to the
multiplexer gates beyond the cut as 130 more. The same level beside macros 4
to 7, with its own copy of the select, saves about 300 wires (9 points).
This is an RTL change of the hub's multiplexer.

**The route check counts via stacks.** 530, 385 and 364 of the counted
wires are boxes of a via stack (15.8, 11.5 and 12.4 points). Counted as
runs, the three zones stand at 69.9%, 60.4% and 65.7%. This changes only the
measure, and the limit was set on the present count, so it is no fix by
itself.

**The read stream crosses the whole band.** The seed registers of the read
path sit at the west edge (x 9 to 45 um) and the band registers at the east
edge (x 395 to 415 um), as the plan places the stream ports. Its 256 bits
take 256 to 262 nets and 12 to 14% of the tracks in every zone. No change of
layout removes them.

**The band is short of lower-layer tracks beside the macros.** Outside the
macros a cut of the band has 22.5 M2, 20.8 M4 and 14.6 M6 tracks per um.
Over the macros only strips of about 36 um of M2 and M4 stay free, and those
carry more guides than tracks. A taller band gives 57.9 tracks per um. To
bring the western zone under 70% by height alone the band must grow by 13
um, and the 2:1 die by 13 um in height and 26 um in width, which is 12.8%
more area.

The hub's broadcast copy 1, which feeds columns 2 and 3 and the chunk
buffers, is placed at x = 77 to 176 um next to its input register
(``move_data``), and 120 of its 256 registers lie west of x = 115 um. Moving
it east would not help, because the same bits would then cross as
``move_data``.

The repeater plan and the split read multiplexer together would leave about
65% in the western zone and 62% in the eastern zone. The chunk-buffer zone
would stand at 70.2%, and at 65% with the split of the chunk-buffer read
data.

Checks of the analysis
======================

Each step of the analysis stops on a missing database or dump, and the
reports stop on an unparsed line or a count that does not add up. Each of
these was seen to fail once: a missing ``3_6_route_check.odb``,
``6_final.odb`` or ``write.vcd`` ended make with "missing input", a cell
list one line short and a guide list cut in the middle ended the report, and
the placed database, which has no guides, ended the guide script with an
error. The power run found every leaf cell of the routed netlist among the
classified cells.

The gains above were not checked, because they need a new placement and
route. The placed top's cells have no power figure, because the activity
belongs to the routed netlist, and the tiles' own 82.3 mW are not split by
class. The report ``route_check_zones.txt`` is missing from this copy of the
results, so the zone table was compared with the route check's log of the
same run, which it matches to the last digit.

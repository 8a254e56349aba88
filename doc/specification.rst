.. ======================================================================
.. specification.rst  REOC design, floorplan and clocking
.. ======================================================================

==========================
REOC design specification
==========================

1. Design
=========

The resource-element occupancy compiler (REOC) builds, for each of eight
downlink component carriers of a 5G handset modem, the mask of resource
elements that PDSCH must not use in a slot. It serves the mask to the RE
demapper as one 128-subcarrier word per cycle and carrier. The block is
implemented in ASAP7 at 1.06 GHz as eight identical hardened partitions, one
for each carrier and each sized for a 275-PRB carrier, under a top level.

What is seen at the ports and registers is given in the REOC interface
specification. This document gives the design behind it: units, pipeline,
memories, floorplan, clocks, resets, test and power.

1.1 Names
---------

The RTL, constraints, flow scripts and sign-off configurations use the names
in the following table.

=====================================  ========================================
Item                                   Name
=====================================  ========================================
Partition, module and sign-off level   ``reoc_part``
Top, module and sign-off level         ``reoc_top``
Partition instances                    ``gen_carrier[c].u_part``, c = 0 to 7
Core clock, 943.3 ps                   ``clk_core``
APB clock, 5 ns, asynchronous          ``pclk``
Core reset, APB reset                  ``rst_core_n``, ``presetn``
Modes                                  ``func``, ``shift`` (scan shift)
Sizing parameter of ``reoc_part``      ``LANES`` = 6
=====================================  ========================================

The partition is instantiated with no parameter override.

1.2 Main figures
----------------

The following table gives the targets that size the design and the figures
measured so far. Rn are the runs of the REOC run table, and the workload is
the top-level testbench's ``workload`` run. Slacks are on extracted
parasitics of the routed databases. Figures that name an earlier run than
R46 were not read again on R46.

=========================================  ==============  ===========================  =============
Figure                                     Target          Measured                     Source
=========================================  ==============  ===========================  =============
``clk_core`` setup at SS, partition        WNS >= 0        +114.1 ps (sign-off)         R46
``clk_core`` hold at FF, partition         WNS >= 0        +8.8 ps (sign-off)           R46
``clk_core`` setup at SS, top              WNS >= 0        +30.0 ps (sign-off)          R46
``clk_core`` hold at FF, top               WNS >= 0        +5.4 ps (sign-off)           R46
Request latency, top pins to top pins      9 cycles        8 cycles                     R46, workload
Compile of a twelve-pattern slot           799 cycles      767 cycles                   R46, workload
Readout rate per carrier                   1 word/cycle    1.000 word/cycle             R46, workload
Cells of one partition                     about 27,000    25,255 synthesized,          R46
                                                           29,614 routed
Cells of the top's own logic               about 12,000    20,137 routed                R46
=========================================  ==============  ===========================  =============

With the eight partitions, 257,049 cells are routed (R46) against the
228,000 of the estimate, with 48 SRAM macros. The hold buffers of the top
come from its registers on partition paths, which are clocked at the pin
arrival plus the partition's own insertion (section 5), against port
budgets that count from the tree's mean arrival. The SRAM paths rest on a
typical-only view and are estimates.

2. Function
===========

2.1 Partition units
-------------------

Each partition contains the units in the following table, one module per
file.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Unit
     - Module
     - Function
   * - Descriptor banks
     - ``reoc_desc_bank``
     - Two 256x64 SRAMs (D0, D1) hold the active and the shadow configuration
       image. Packets are framed by ``desc_first``, checked and written into
       the shadow. A COMMIT marks the shadow for a swap at the next
       ``req_slot``, which takes place before that strobe's compile starts.
   * - Sequencer
     - ``reoc_sequencer``
     - Forms the number of the slot to compile, decides from each pattern's
       symbol bitmap and periodicity which patterns are on each symbol,
       loads the lane contexts and runs the passes.
   * - Expander lanes
     - ``reoc_lane`` (``LANES`` instances)
     - Each lane holds two pattern contexts, one for each pass, and delivers
       one 128-subcarrier segment per cycle. The PRB bitmap window is
       expanded to subcarriers and ANDed with a 12-subcarrier RE pattern,
       which forms combs and FD-CDM groups.
   * - Union
     - ``reoc_union``
     - ORs the lanes, sets every subcarrier at or above 12 x ``n_prb``, and
       drives the write bus with the symbol, word and pass of each word.
   * - Mask buffer
     - ``reoc_mask_buffer``
     - Four 256x128 SRAMs form two slot buffers. Pass 1 is merged into pass 0
       by read-modify-write, and the free REs of every final word and symbol
       are counted. Each buffer keeps its state (empty, compiling, ready), the
       slot number it holds and its own copy of the two rate-match group
       bitmaps.
   * - Readout
     - ``reoc_readout``
     - Request pipeline, override expansion from the group bitmaps of the
       buffer being read, OR, 128-bit popcount and output register.

2.2 Top units
-------------

The top contains the units in the following table. They are placed in the
west and east columns of section 4.6.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Function
   * - APB slave
     - ``reoc_apb_slave``
     - APB3 slave with the ``pclk`` registers (``ID``, ``SCRATCH``, ``CORE``)
       and the ``pclk`` side of the core register handshake.
   * - Core register file
     - ``reoc_core_regs``
     - ``STATUS``, counters, ``COMPILE`` and ``SYMBOL_COUNT`` registers of
       every carrier, fed by the partitions' ``stat_*`` ports.
   * - Crossings
     - ``reoc_sync2``
     - Two-flop level synchronizers of the request and the acknowledge,
       and of ``rst_core_n`` to ``pclk`` for the ``CORE`` bit (section 7).
   * - Reset synchronizers
     - ``reoc_reset_sync``
     - ``rst_core_n`` to ``clk_core`` and ``presetn`` to ``pclk``
       (section 6).
   * - Descriptor distributor
     - ``reoc_desc_dist``
     - Input register of the descriptor link, ``desc_ready``, discard of
       words up to the next header after a reset, and steering of each
       packet to the carrier named in its header.
   * - Carrier stages
     - ``reoc_req_stage``, ``reoc_mask_stage``
     - Input register of ``req_*`` in the west column and output register of
       ``mask_*`` in the east column, one of each for every carrier.

2.3 Compile schedule
--------------------

A slot has 14 symbols of 26 words, 364 words in all. Every lane takes one
pattern in each pass, so a slot of twelve patterns needs
P = ceil(12 / ``LANES``) passes, and the lanes hold 2 x ``LANES`` pattern
contexts. Pass 0 writes every word. Pass 1 reads each word, ORs its lanes
into it and writes it back. Even words are held in one SRAM of the buffer and
odd words in the other. The OR is placed between ``rd_out`` and ``wd_in`` in
the channel beside the macros, so each SRAM alternates between read and write
and the pair takes one word per cycle.

The active bank has a single port. The sequencer reads the configuration
word in the first cycle after the strobe and then the twelve pattern
headers, one a cycle. The periodicity of all patterns is then decided by a
bit-serial remainder over the 17-bit absolute slot number, in 17 steps, so
no divider is needed. Pass 0 starts to stream at cycle 2 x ``LANES`` + 22
while its bitmaps are still being loaded word by word. Word m of every
pass 0 bitmap reaches its lane before symbol 0 first needs it, at word 6m.
The group bitmaps and the pass 1 bitmaps are read during pass 0, and the
pass 1 contexts are copied into the lanes in one idle cycle between the
passes. The last word reaches its buffer, and the buffer becomes ready, 4
cycles after the word leaves the sequencer.

Counted from the edge at which the partition's input register takes the
strobe to the edge at which the buffer becomes ready, a compile therefore
takes

    2 x ``LANES`` + 22 + 364 x P + (P - 1) + 4 cycles

The following table gives the worst case at ``LANES`` = 6, with all twelve
patterns on every symbol.

=============================================  ===========
Phase                                          Cycles
=============================================  ===========
Setup before pass 0, 2 x ``LANES`` + 22        34
Pass 0                                         364
Context copy between the passes                1
Pass 1                                         364
Pipeline drain to the ready buffer             4
Total, against a bound of 799                  767
=============================================  ===========

A slot that needs one pass takes 34 + 364 + 4 = 402 cycles. The workload run
measures 767 cycles for its worst slot.

The following table applies the same count to the lane counts that the
requirements accept. The figures for 7 and 8 lanes were measured in unit
simulations of the partition with ``LANES`` overridden (run R1), and those
for 4 and 5 lanes are computed.

=========  ========  =======  ==============  ============  ==========
``LANES``  Passes    Setup    Worst compile   Within 799    Source
=========  ========  =======  ==============  ============  ==========
4          3         30       1,128           no            computed
5          3         32       1,130           no            computed
6          2         34       767             yes           workload
7          2         36       769             yes           R1
8          2         38       771             yes           R1
=========  ========  =======  ==============  ============  ==========

Only 6 to 8 lanes meet the bound. The sequencer is built for two passes, and
with 4 or 5 lanes the lanes also hold fewer than twelve contexts, so the
figures for them assume a third pass that is not built and are lower bounds.
``LANES`` = 6 is chosen because the lanes are the largest logic of the
partition and six is the smallest count that meets the bound. Each further
lane adds about 2,500 cells and 2 cycles of compile time (R1). The
configuration image holds exactly 2 x ``LANES`` = 12 patterns.

2.4 Slot sequence
-----------------

The compile of slot k+1 starts at the ``req_slot`` of slot k and evaluates
periodicity on the number of slot k+1. Compiles alternate between the two
buffers. A compile writes the buffer that slot k-1 used, and its first write
comes more than 30 cycles after the strobe, after the last request for slot
k-1 has passed the SRAM read (edge 4 of section 2.5).

``req_slot`` marks the slot boundary in request order. The RE demapper
demodulates symbol 13 of slot k-1 only after slot k has opened on air, and
those requests must read slot k-1's mask. The strobe of slot k is therefore
sampled after the last request for slot k-1 and no later than the first for
slot k, and a request at the strobe's own edge belongs to slot k. No logic
depends on the air boundary. The strobe and the requests pass the same two
input registers, so the readout sees them in the order of the top's pins,
and the buffer of slot k-1 is still ready for the requests just before the
strobe. The compile of slot k+1 starts later than the air boundary by the
demapper's delay, and its budget is the strobe spacing of 1,024 cycles, which
counts from strobe to strobe as sampled.

Strobes of one carrier must be at least 1,024 cycles apart, which leaves
257 cycles after the worst compile. Real numerologies space slots at least
100 times further apart (125 us, about 132,000 cycles, at 120 kHz). A strobe
that arrives during a compile abandons it, and the abandoned slot gets
not-ready responses as given in the REOC interface specification, section 5.3.

A COMMIT transferred at the top's pins before the ``req_slot`` of slot k
applies from slot k+1, to patterns and groups together. This holds because
the banks swap at the strobe before its compile starts, and every buffer
takes its own copy of the group bitmaps when its compile starts. The readout
uses the copy of the buffer that it reads.

The descriptor path and the strobe path have equal depth, so a COMMIT one
edge before the strobe at the pins still reaches the descriptor banks one
cycle before it. The following table gives both paths.

=====================  ===========================  ===========================
Edge from the pins     Descriptor word              Strobe
=====================  ===========================  ===========================
1                      distributor input register   top request register
                       (``reoc_desc_dist``)         (``reoc_req_stage``)
2                      partition input register     partition input register
3                      header checked, flags        swap, then the header of
                       written                      the same cycle is checked
=====================  ===========================  ===========================

The bank resolves a swap before it checks a header of the same cycle, so the
first header of the next image can be sent at the strobe's own edge.

2.5 Request pipeline
--------------------

The bound is 9 cycles from the top's west pins to its east pins. The
following table counts ``clk_core`` edges from the edge t at which the top
samples the request.

======  =======  =========  ==================================================
Edge    Time     Level      Register and the logic in front of it
======  =======  =========  ==================================================
1       t        top        input register, west column
2       t + 1    partition  input register, west edge
3       t + 2    partition  address and bank register beside the mask macros
                            (address 13*s + w/2, range check), override
                            window select
4       t + 3    partition  SRAM read inside the macro, override window
                            register
5       t + 4    partition  read register, after the even/odd and buffer mux
                            and the OR with the expanded override
6       t + 5    partition  popcount register
7       t + 6    partition  output register, east edge
8       t + 7    top        output register, east column
9                           reserve, not used
======  =======  =========  ==================================================

The RE demapper samples the response at edge t + 8, a latency of 8 cycles.
The change order adds no edge (section 10).

3. Memories
===========

Every SRAM is a macro of the kit behind a project wrapper
(``reoc_sram_256x64``, ``reoc_sram_256x128``). The following table lists the
macros of one partition.

=========  ====================  ============  =====  ==========  ===================
Macro      Master                Size (um)     Count  Words used  Use
=========  ====================  ============  =====  ==========  ===================
D0, D1     ``fakeram_256x64``    16.72 x 42    2      112 of 256  descriptor banks
M0 to M3   ``fakeram_256x128``   16.72 x 84    4      182 of 256  mask buffer
=========  ====================  ============  =====  ==========  ===================

The macros of one partition cover 7,022.4 um2. Buffer 0 is {M0, M1} and
buffer 1 is {M2, M3}, the first of each pair holding the even words. Word
(s, w) of a buffer is at address 13*s + w/2 of the SRAM for w mod 2, which
uses addresses 0 to 181. The instances are ``u_desc_bank/u_bank0/u_macro``,
``u_desc_bank/u_bank1/u_macro`` and ``u_mask_buffer/u_m0/u_macro`` to
``u_m3/u_macro``.

All signal pins are on the macro's west edge on M4 at a pitch of 0.288 um.
Read data lies from 0 to 37 um above the macro's south edge, write data from
39 to 76 um, and address, enables and clock from 78 to 84 um. Orientation MY
turns the pin edge to the east.

The kit's Liberty view of these macros exists only at the typical corner
(0.7 V, 25 C). Their instances are derated by 10% instead of 5%, and every
slack on a path to or from an SRAM is reported as an estimate.

Clock gates use ``ICGx1_ASAP7_75t_L`` behind ``reoc_clock_gate``, in the
lanes, the union, the lanes' shadow contexts and the buffers' group bitmap
copies. The first synthesis has 110 of them in a partition and none in the
top.

4. Floorplan
============

The sizes in this section follow from the first synthesis (R1) and the
placements of the partition (R2) and the top (R4). Coordinates are in um
from the die's south-west corner. The routed partition's utilization is
52.53% (R44).

4.1 Partition size
------------------

The following table gives the synthesized size of both levels (R1). The
top's figures are its own logic, with the partitions as macros.

=============================  ==============  ==============
Figure                         ``reoc_part``   ``reoc_top``
=============================  ==============  ==============
Cells                          25,154          13,958
Flops                          7,605           3,613
Clock gates                    110             0
Standard-cell area (um2)       3,789.3         not recorded
=============================  ==============  ==============

Utilization is 52%, counted as standard cells, taps and macros over the core
area on the routed database. The core was sized with scan taken as 10% of
the synthesized area, and the clock tree, timing repair and SRAM hold
buffers as 20% more:

    core area = (synthesized area x 1.1 x 1.2 + taps + macros) / 0.52

The following table applies it to the first synthesis.

==================================================  ============
Term                                                Area (um2)
==================================================  ============
Synthesized standard cells (R1)                     3,789.3
After scan, clock tree, repair and hold, x 1.32     5,001.9
Taps and end caps                                   45
Macros                                              7,022.4
Sum                                                 12,069.3
Core area, sum / 0.52                               23,210
==================================================  ============

The core is 346 rows high (93.42 um), so it is 248.454 um wide (4,601
sites). Margins of 0.54 um east and west and 0.27 um north and south keep
the outer rails and their vias inside the die, which is therefore
249.534 x 93.96 um, an aspect ratio of 2.66:1. The requirements ask for
about 3:1, which rested on an estimate of 5,100 um2. A 3:1 die of this
height would be about 282 um wide, and the same content would fill only 46%
of its core, so the utilization target was kept and the outline is
narrower than 3:1.

A 3:1 die of the same area, 265.572 x 88.29 um (325 rows), was built to
global route in run R19. It leaves 1.9 um of rows above and below the mask
macros and 0.7 um above D0. It routed globally without overflow, but the
longer die stretched the paths from the lanes to the mask buffer. The
following table compares it with the 2.66:1 die at global route.

=======================================  ============  ============
Figure at global route                   R18, 2.66:1   R19, 3.01:1
=======================================  ============  ============
Die (um)                                 249.5 x 94.0  265.6 x 88.3
Overflow                                 0             0
Setup slack at SS (ps)                   +70.6         0.0
Hold slack at FF (ps)                    +11.8         -22.8
Hold buffers from global-route repair    378           738
Cells                                    33,003        35,152
=======================================  ============  ============

The height of 93.96 um is therefore kept. It is the 84 um mask macros with
4.05 um of rows below and 5.37 um above, and the descriptor banks, stacked
1.2 um apart, take 85.2 um of it.

Placement (R2) gives the first measured figures. The swap to ``SDFHx1``
(0.3645 um2 against 0.2916 um2 for ``DFFHQNx1``) adds 554 um2, 14.6% of the
synthesized area instead of 10%. The placed cells and taps take
4,584.6 um2, a utilization of 50.0%, which leaves about 460 um2, 10% of the
placed cell area, for the clock tree and hold buffers before the routed
database reaches 52%.

4.2 Partition regions
---------------------

Regions run west to east in data-flow order. The following table gives
their x ranges from run R18 on. The logic is not fenced, so the limits
between the logic regions are approximate.

===================  ==============  ===============================================
Region               x (um)          Contents
===================  ==============  ===============================================
West interface       0 to 10.6       pins, input and status registers, clock and
                                     reset entry
Descriptor banks     10.6 to 27.3    D0 over D1
Sequencer to union   27.3 to 134.1   slot and symbol control, context load, the six
                                     lanes, the union toward M0, and most of the
                                     readout's registers
Mask buffer          134.1 to 233.0  M0, channel A, M1, M2, channel B, M3
Readout              233.0 to 249.5  output stage and the east pins
===================  ==============  ===============================================

Up to run R17 the readout region was 44 um wide. Placement pulled the
group bitmaps and the override registers west toward the lanes that write
them, and about 35 um east of M3 stayed almost empty (R14) while the lanes
were the densest region. From R18 the mask buffer sits 28 um further east,
the lanes get that room, and the readout region keeps 16.5 um for its output
stage beside the 137 east pins. The change order's override gating lies
beside the group-select registers, whose neighbourhood in the lanes region is
at the partition's mean density.

4.3 Macro placement
-------------------

The following table gives the macro positions from run R18 on.

=======  ================  ==============  ======  ================
Macro    x (um)            y (um)          Orient  Pin edge faces
=======  ================  ==============  ======  ================
D0       10.58 to 27.30    47.52 to 89.52  MY      east, sequencer
D1       10.58 to 27.30    4.32 to 46.32   MY      east, sequencer
M0       134.14 to 150.86  4.32 to 88.32   MY      east, channel A
M1       166.86 to 183.58  4.32 to 88.32   R0      west, channel A
M2       183.60 to 200.32  4.32 to 88.32   MY      east, channel B
M3       216.32 to 233.04  4.32 to 88.32   R0      west, channel B
=======  ================  ==============  ======  ================

Every macro is placed on a multiple of 2.16 um in y, the least common
multiple of the 0.27 um rows and the 0.048 um M4 tracks of its pins, and on
the 0.054 um site grid in x. The macros are 4.05 um above the core's south
edge, which leaves rows under them. The space up to the core's north edge is
5.37 um above M0 to M3 and 4.17 um above D0, and D0 and D1 are 1.2 um apart.

M1 and M2 are placed back to back. Channel A (150.86 to 166.86 um) holds the
pin edges of M0 and M1, and channel B (200.32 to 216.32 um) those of M2 and
M3. Each channel holds its macros' address, write data and enable registers,
the pass 1 OR, the word popcount and the even/odd read mux. Rows narrower
than 14 um get no taps, so no channel is narrower than that, and both are
16 um wide. The write bus crosses M0 to M2 on M6, and channel A's read bus
crosses M1 to M3 on M6.

The pin edges are the densest part of the partition, with 267 pins on each
84 um edge. Detailed-route shorts gather at such pin edges under the power
straps while global routing reports no overflow (ISPD 2015 Detailed
Routing-Driven Placement Contest, section 1). No M5 strap or power via is
placed within 3 um of a macro pin edge (the west edge of an R0 macro, the east
edge of an MY one), and the floorplan check of R2 confirms it. Beside each pin
edge, from the keep-out out to 10 um, extra M5 strap pairs stand at the
keep-out and no more than 2.7 um apart, because a cell in those rows is fed
along the M1 and M2 rails, 28 ohm/um together. Clock buffers and gates that
land inside a keep-out are moved just past it after the tree is built. The M6 straps
run east to west over the pin edges unbroken and feed the channels. Soft
blockages limit cell density in the mouths of the channels. A global route
of R2 shows no overflow, and the routed partition of R44 has no route
marker, at the pin edges or elsewhere.

4.4 Partition pins
------------------

The partition's inputs and outputs are registered at its edge. The following
table counts the pins of each edge from the port list in the REOC interface
specification, section 9.

=========  =====================================================  ======
Edge       Ports                                                  Pins
=========  =====================================================  ======
West       ``clk_core``, ``rst_core_n``                           2
West       ``req_*``, including 8 change-order pins               38
West       ``desc_valid``, ``desc_first``, ``desc_data``          66
West       ``desc_ready``                                         1
West       ``stat_*``                                             38
West       ``scan_en``, ``scan_in``, ``scan_out``                 9
East       ``mask_valid``, ``mask_word``, ``mask_count``          137
North      none                                                   0
South      none                                                   0
=========  =====================================================  ======

Pins are placed on M4 from 1 um above the core's south edge to 1 um below
its north edge, 91.42 um. The west edge has 154 pins, an average pitch of
0.59 um, in groups from south to north: scan, status, requests, clock and
reset near mid-height for a balanced tree, and the descriptor link. The
``mask_*`` pins are spread along the east edge in bit order, 0.67 um apart
on average. ``req_start`` and ``req_length`` are placed beside
``req_symbol`` for the change order's compare.

4.5 Top size
------------

The eight partitions are stacked north to south, carrier 0 at the south,
all R0. Their origins are on multiples of 2.16 um in y and 1.728 um in x, so
that the rows, the partitions' M4 pin tracks and the M5 and M7 tracks over
them line up with the top's. The following table derives the die size of R4.

=====================================================  ===========
Term                                                   um
=====================================================  ===========
Die margins, west and east                             1.08
West column                                            20.20
Partition width                                        249.53
East column                                            12.15
Width                                                  282.96
South and north bands, 6.48 um each                    12.96
Eight partitions of 93.96 um                           751.68
Seven channels of 11.88 um                             83.16
Height                                                 847.80
=====================================================  ===========

A partition pitch of 105.84 um gives channels of 11.88 um (R44), within the
12 um limit. The end bands hold the top's boundary rows. The die is
282.96 x 847.8 um (R44), against about 325 x 850 um estimated before
synthesis.

4.6 Top columns
---------------

The west column holds the request input registers at each partition's
height, the descriptor distributor, the APB register file and crossings, and
the clock and reset roots. The east column holds the output registers at each
partition's height. Over a partition the top routes only on M7, which runs
north to south, so every east-west wire of the top uses the channels.

The following table gives the top's pins from the port list in the REOC
interface specification, section 2.1. Heights are counted from the south
edge of that partition.

=====  ==========================  =========  ===========  ========
Edge   Ports                       Partition  Height (um)  Pins
=====  ==========================  =========  ===========  ========
West   ``req_*`` of carrier c      c          4 to 44      8 x 38
West   clocks, resets, ``apb_*``   0          48 to 92     85
West   ``scan_*``                  1          48 to 92     69
West   ``desc_*``                  3          48 to 92     67
East   ``mask_*`` of carrier c     c          1 to 93      8 x 137
=====  ==========================  =========  ===========  ========

Each carrier's request and mask pins are placed at the height of its
partition, the mask pins 0.67 um apart. The descriptor link enters near
mid-height, close to the distributor.

5. Clocks
=========

5.1 Clocks and corners
----------------------

The following table gives the clocks in each mode.

============  ==========  =========  ===================  =====================
Clock         ``func``    ``shift``  Uncertainty (setup)  Uncertainty (hold)
============  ==========  =========  ===================  =====================
``clk_core``  943.3 ps    10 ns      28 ps                8 ps
``pclk``      5 ns        10 ns      28 ps                8 ps
============  ==========  =========  ===================  =====================

The following table gives the corners. Every corner uses 5% OCV, early and
late, on cells and nets, and 10% on the SRAM instances.

======  =========  ===========  =================
Corner  Supply     Temperature  Checks
======  =========  ===========  =================
SS      0.63 V     100 C        setup, hold
TT      0.70 V     25 C         hold, power, IR
FF      0.77 V     0 C          hold
======  =========  ===========  =================

5.2 Clock trees
---------------

The partition's tree starts at its ``clk_core`` pin on the west edge. The
macros' clock pins join the register tree, not a tree of their own. The
targets are an insertion delay of at most 250 ps inside a partition and a
skew of at most 30 ps between any two registers on a port path. The skew
target also holds flat across the levels, between a top register and the
partition register at the other end of its path.

The top's trunk runs in the west column from the ``clk_core`` pin, which
enters in the middle channel, with a tap at every partition's clock pin and
a branch through the middle channel to the east column. Every top register that drives or receives a partition pin
is clocked with a delay equal to that pin's arrival plus the partition's own
insertion delay. Without it, the partition insertion of up to 250 ps appears
as skew, and each such bit would need about ten hold buffers at FF.

The trunk is placed by script: a root chain to the middle of the west
column, a binary tree there with a ``BUFx12`` tap at each partition pin,
and a delayed register trunk that splits along the middle channel into west
and east column trees, whose 16 leaf nets the tree builder completes. The
top registers on partition paths are then delayed to the mean pin arrival
plus the insertion of the partition's view. On the routed top of run R13
the partition pins arrive at 466 to 495 ps at SS and those registers at
575 to 645 ps, 123 ps after the pins on average against the view's 177 ps,
which leaves hold misses at the partition pins.

The routed top's ECO then sets the clock delay across the pins
(``flow/reoc_top/eco_clock_pins.tcl``). The routed partition's hand-off
lists each port register with its port and its early and late clock
arrival at SS and FF. For each partition pin, the ECO pairs those
registers with the top registers at the other end of the pin's paths and
reads every pair's skew at SS and FF on the routed top's extraction. It
tries ``BUFx2`` stages one at a time ahead of the pin's tap driver and
keeps the count that gives the smallest worst pair over the two corners
(R46: carriers 0 to 7 take 0, 0, 0, 1, 0, 0, 1 and 1 stages). The
partition's port registers come later at FF, against the top's
registers, than at SS, and one pin's pairs span up to 60 ps at SS, so no
delay on a pin brings every pair within 30 ps. Each top register whose
worst pair is then over 30 ps is tried with one and two ``BUFx2`` stages
ahead of its clock pin. The largest worst pair that no register's stages
lower sets a floor, and only the registers over it take stages (R46:
1,402 registers over 30 ps, a floor of 43.6 ps on the ECO's estimate at
carrier 5's ``u_mask_stage.mask_word[70]``, 73 registers with one stage
each). Flat setup and hold across the pins are met in both revisions,
and the worst register pair across a pin is 48.9 ps apart at SS (carrier
5, ``u_readout.mask_word[70]`` against ``u_mask_stage.mask_word[70]``)
and 44.5 ps at FF (carrier 2, ``u_readout.mask_word[36]``), against 30
ps (R46).

The partition's tree is built in three parts. Each of the 110 clock gates
of the RTL is cloned, before the tree is built, into gates that each drive
at most 24 registers within 20 um, placed at the centre of their group
(631 clones in run R8). Only ``clk_core`` then gets a tree, of SLVT
``BUFx12`` and ``BUFx16f`` buffers under a ``BUFx24`` root, with leaf
clusters of at most 40 registers within 50 um and of six gates within
20 um, so a gated register is one gate below a leaf and an ungated one sits
on a leaf. The six SRAM clock pins are held off the net while the tree is
built and each gets its own buffer beside the pin, driven from the parent
of the nearest register leaf. Last, the scan chains are reordered so that
the flops of one leaf follow each other, which removes most shift paths
that cross between leaves.

The routed partition's ECO then mends the tree where the builder left it
uneven. Registers more than 25 um from their leaf buffer, on a leaf that
reaches more than 45 um, and the slower side of a leaf whose registers see
more than 55 ps of clock slew at SS, move to a split buffer. Near the leaf
buffer, the split buffer stands beside it and shares its feed, so the
registers keep the leaf's depth. Farther out, it stands at the registers'
centre, one stage deeper, and is fed by a branch buffer on the leaf's
feeding net beside that net's driver. Port registers more than 10 ps
before the median arrival of the port registers get ``BUFx2`` stages of
about 22 ps ahead of their clock pins, aimed at that median.

The partition's SDC drives ``clk_core`` from a ``BUFx12``, as the top's tap
buffer does. On the routed tree of R45, with extracted parasitics, the
insertion at SS is 162.5 to 239.0 ps (median 197.4 ps), within 250 ps,
and the 273 registers on port paths spread over 37.6 ps, against 30 ps
(``make measure-clock``).

5.3 Port budgets
----------------

Port budgets count from the mean clock arrival at the port registers. Inputs
are driven by ``BUFx2_ASAP7_75t_L``. Outputs load 10 fF at the top and 5 fF
at a partition, which is one register input and up to 20 um of wire. The
top budgets are the specification's limits at the block's pins, and the
time left inside the top is the period less the budget and the 28 ps setup
uncertainty. A partition budget is the time spent outside the partition on a
path between a top register and a partition pin. It covers about 70 ps of
clock to output and 30 ps of skew in the top, plus 45 ps for every 100 um
of repeated wire, with margin. The following table gives the split.

=====================  ====  ================  ==============  ================
Interface              Dir   Top port budget   Left in top     Partition budget
=====================  ====  ================  ==============  ================
``req_*``              in    380 ps            535 ps          300 ps
``desc_*``             in    520 ps            395 ps          450 ps
``desc_ready``         out   520 ps            395 ps          300 ps
``mask_*``             out   425 ps            490 ps          300 ps
``apb_*``              in    2.0 ns            2,972 ps        not a port
``apb_*``              out   2.0 ns            2,972 ps        not a port
``stat_*``             out   inside the top    inside the top  300 ps
``rst_core_n``         in    asynchronous      synchronized    300 ps
``scan_*``             both  300 ps            615 ps          300 ps
=====================  ====  ================  ==============  ================

The descriptor inputs get the largest partition budget, because the
distributor in the west column reaches the partitions over up to 450 um of
wire. The top's ``desc_ready`` is driven by a register of the distributor,
so its 395 ps inside the top hold only the clock-to-output delay and the
wire to the pin.

5.4 Timing at placement
-----------------------

The following table gives the timing of both levels after detailed
placement, from the flow's own timing with 5% OCV, 10% on the SRAM
instances, 28 ps of setup uncertainty and ideal clocks. The top is timed on
the placed partition's abstract views, so its figures are estimates.

=========================  ===================================  ==================================
Figure                     ``reoc_part`` (R2)                   ``reoc_top`` (R4)
=========================  ===================================  ==================================
Setup WNS at SS            +159 ps                              +35 ps
Setup TNS at SS            0                                    0
Hold WNS at FF             -12 ps                               +0.1 ps
Worst setup path           sequencer bit-serial remainder       ``desc_ready`` against its 520 ps
                           step, 14 cells                       budget
=========================  ===================================  ==================================

The partition's hold misses come from the SRAMs' 50 ps hold time on address
and enable pins with ideal clocks, and are left to hold repair after the
clock tree. R4 was placed while ``desc_ready`` still had a gate after its
register, and its path has not been timed since it became a register output.
Timing on the routed and extracted databases is given in section 1.2.

6. Resets
=========

``rst_core_n`` is synchronized by ``reoc_reset_sync`` in the top's west
column (two flops, asserted asynchronously, released synchronously). It then
passes a stage A register in the top and a stage B register. Stage B is the
input register of every partition's ``rst_core_n`` port and, in parallel, a
register in the top that resets all of the top's own core logic. The whole
``clk_core`` domain therefore leaves reset on one edge, and all core logic
has a synchronous reset, which the scan flops of ASAP7 need. Data registers
that need no reset have none.

``desc_ready`` is the output of a register in the distributor, so it changes
only just after a ``clk_core`` edge and never falls asynchronously into L1
control. The register takes stage A, whose assertion is one edge ahead of
stage B, and so falls on the same edge as stage B, the 2nd edge after
``rst_core_n`` falls. The words transferred at the 1st and
2nd edges are still in the distributor's or the partition's input register
when the reset acts at the 3rd edge, and are discarded with the packet that
they belong to. ``desc_ready`` falls only in reset, so the distributor needs
no skid buffer.

``presetn`` is synchronized in the ``pclk`` domain and resets only that
domain. ``rst_core_n`` is also taken to ``pclk`` by a two-flop level
synchronizer (``reoc_sync2``), whose output gives the ``CORE`` bit and
refuses core register accesses. It is not a reset synchronizer, because that
state steers APB transfers and must change only on ``pclk`` edges. What each
reset does at the ports, with the edge of every change, is given in the REOC
interface specification, section 7.

7. Clock-domain crossings
=========================

APB accesses to the core registers cross between ``pclk`` and ``clk_core``
by a four-phase request and acknowledge handshake, as the following table
gives.

====================  ===============  ===================  ======================
Crossing              Direction        Synchronized         Held stable
====================  ===============  ===================  ======================
Access request        ``pclk`` to      request, two flops   address, write flag,
                      ``clk_core``                          write data
Access acknowledge    ``clk_core`` to  acknowledge, two     read data, error
                      ``pclk``         flops
Core reset state      ``rst_core_n``   ``reoc_sync2``,      none
                      to ``pclk``      two flops
====================  ===============  ===================  ======================

The data is held until the synchronized qualifier has been seen, so each data
crossing is qualified. Every crossing path is bounded by ``set_max_delay`` of
one ``clk_core`` period (943.3 ps) with ``-ignore_clock_latency`` and has its
hold check removed by ``set_false_path -hold``. The qualifier takes at least
two cycles of the receiving clock to pass its synchronizer, so with this bound
the data has settled before it is sampled.

A core reset clears the core side's access steps but not a raised
acknowledge, which stays high until the request falls, with the read data
and error behind it unchanged. The ``pclk`` side can miss a core reset
shorter than two of its periods and take the data on that acknowledge, and
the request that stayed high does not start the access again. An access
whose acknowledge was not yet raised when the reset came, and whose request
stays high, starts again in the core after the reset on the reset state.

8. Scan
=======

Flops are replaced by ``SDFHx1`` after the floorplan and stitched by location
after global placement. Every chain has one clock, and no chain ends on the
first stage of a synchronizer. At the top, a link between two flops that a
whole partition separates gets buffers at its corners, so that it runs along
the west or east column and one channel: only M7 is free over a partition,
and the global router finds no room there. The following table lists the chains, with
their lengths in release run R44.

=============  ======  ============  ======================  ==============================
Level          Chains  Clock         Top ports               Flops
=============  ======  ============  ======================  ==============================
Partition c    4       ``clk_core``  ``scan_in[4c+3:4c]``    1,901, 1,901, 1,901 and 1,902
Top            1       ``clk_core``  ``scan_in[32]``         3,526
Top            1       ``pclk``      ``scan_in[33]``         83
=============  ======  ============  ======================  ==============================

``SDFHx1`` has only a QN output, so every flop inverts the chain data, and a
chain inverts from end to end when its length is odd. In R44, chains 0 to 2
of a partition invert and chain 3 does not. The lengths, and with them the
polarities, change with every placement, so the pattern generator must take
both from the stitched netlist.

In ``shift`` both clocks run at 100 MHz, and ``scan_en`` is held high by
case analysis in the sign-off constraints (low in ``func``). The flow's own
constraints leave ``scan_en`` free, so that shift paths through the clock
gates' enable pins are timed and repaired. ``scan_en`` reaches every scan
flop of the top and the eight partitions over 850 um and cannot settle in
one core cycle, and R3 missed setup by 380 ps on it. The flow therefore
gives paths from ``scan_en`` ten cycles for setup, with the hold check kept
on the launch edge. This rests on a rule for the test program, which must
hold ``scan_en`` steady for one 10 ns shift period before every capture
edge. The exception is in no sign-off constraint.

The SRAM wrappers gate the chip and write enables with ``scan_en``, so
shifting writes no memory. The scan shift simulation of the placed partition
shifts through all four chains with both enables low.

9. Power, layers and Vt
=======================

9.1 Power grid and IR drop
--------------------------

The static IR drop of 3% per rail is shared between the levels, because their
drops add. The following table gives the grid and the share of each level.

============================  ==========================  =========================
Item                          Partition                   Top
============================  ==========================  =========================
Signal layers                 M1 to M6                    M1 to M7
Grid                          M1/M2 rails, M5 and M6      M1/M2 rails, M5 and M6
                              straps, M6 straps are the   straps in the columns and
                              supply pins                 channels, M7 straps over
                                                          all, M7 straps are the
                                                          supply pins
IR drop limit                 0.8% (5.6 mV at 0.70 V)     2.2% (15.4 mV at 0.70 V)
Macro power for IR            4.5 mW per 256x128,         partitions' own runs
                              2.5 mW per 256x64
============================  ==========================  =========================

The macros of one partition draw 23 mW, 184 mW for the block. The macros'
supply pins on M4 are joined from the straps above, with the 3 um clearance
of section 4.3 at their pin edges.

In the partition the drop is set by the rows beside the pin edges. A clock
buffer that drives an SRAM clock pin draws about 30 uW (43 uA). In R14 the
nearest strap pair stood up to 7 um away, and such a buffer saw 10 mV, 1.44%.
With a pair at the keep-out and the buffer moved under it, the rail adds
under 1 mV and the M2 to M5 via stack (46 ohm) about 1 mV, which gives an
estimate of 2.5 mV, 0.4%, with the M5 and M6 straps.

The top's grid ends at M7, so the block uses no layer above its signal
routing. M1/M2 rails and M5 and M6 straps feed the west and east columns and
the channels. The partitions block M1 to M6, so only M7 crosses them. M7
straps of 0.544 um run north to south over the whole block in pairs of the
two rails, 0.156 um apart every 5.4 um, and carry each partition's current
to its M6 supply pins. One pair is centred on the partitions' middle,
because the sign-off drop analysis draws a partition's current from its M6
pins at that point. The M7 straps are the block's supply pins in its LEF,
and the chip's grid meets them from M8. The block has no M8 or M9 strap and
no bump pad.

Sign-off feeds each rail of the top over its M7 pins and gives a drop of
0.53% on VSS and 0.41% on VDD (R44), against 2.2%.

9.2 Routing layers
------------------

Partitions route on M1 to M6. The top routes on M1 to M7, and over a
partition only on M7.

9.3 Threshold voltage
---------------------

Cells are LVT. SLVT is used for the partition's clock buffers and gates and
for repair on critical paths, up to 25% of the cells of each level, to limit
standby leakage. RVT may replace LVT to recover leakage where slack allows.
After placement the partition has no SLVT cell (R2) and the top one (R4).

On the routed database the touch-up stage mends the last hold misses by
moving cells to a slower flavour (SL to L to R), since the flavours of a
cell share one layout and differ only in their threshold-voltage layers:
no cell moves and no wire changes. The R27 partition holds ten RVT cells
from it. On the routed databases of R44, 3.30% of the partition's cells,
0.36% of the top's own cells and 3.08% of the design's cells are SLVT.

10. Change order
================

The change order limits the rate-match override to symbols inside the
scheduled PDSCH. The partition reads ``req_start`` and ``req_length`` and
enables the override of symbol s only when start <= s < start + length. The
sum is taken in 5 bits, because 13 + 4 wraps to 1 in 4 bits. The flag is
computed from the partition's input register and travels beside the request
to the override OR of edge 5, so the latency does not change.

The following table gives the limits of the change.

===========================================  ==============================
Item                                         Limit
===========================================  ==============================
Logic added                                  about 40 gates
Flops added                                  at most 4
Cells added or moved by the ECO script       at most 200
Frozen                                       base partition, clock tree, top
Proof                                        equivalence to the patched RTL
Sign-off                                     all eight placements
===========================================  ==============================

The ECO script works on the routed partition. New flops join existing clock
leaves and scan chains, in pairs or with an inverter where a chain's polarity
would otherwise flip. The ECO's ``[frozen]`` clock-tree check lists them as
added sinks. Whitespace is kept along the request path and beside the
override logic for the change. No base logic depends on the two unread
inputs, and the base partition's sign-off configuration lists them as unread
with that reason. Both revisions are delivered and signed off.

11. Throughput figures
======================

The top-level testbench's ``workload`` run prints the lines in the following
table, which the sign-off goals read. The last column gives the figures of
release run R44.

=====================================  =========================================  ========
Line                                   Goal                                       Measured
=====================================  =========================================  ========
``FIGURE compile_cycles N``            worst slot of the run, at most 799         767
``FIGURE request_latency_cycles N``    at most 9, top pins to top pins            8
``FIGURE readout_words_per_cycle X``   at least 1.0 per carrier, over each        1.000
                                       slot's 364 back-to-back requests on all
                                       carriers, strobes 1,024 cycles apart
=====================================  =========================================  ========

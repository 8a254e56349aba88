.. ======================================================================
.. integration.rst  notes for chip integration of reoc_top
.. ======================================================================

=======================
REOC integration notes
=======================

1. Block
========

``reoc_top`` is delivered as one hard macro in ASAP7, 282.96 x 847.8 um
(R44), with eight hardened ``reoc_part`` partitions inside. It takes symbol
requests from FFT timing and descriptors from L1 control on its west edge,
and drives mask words to the RE demapper on its east edge. Its function,
ports and registers are given in the REOC interface specification, and its
design in the REOC design specification.

Each partition is 249.534 x 93.96 um (R44). The eight are stacked north to
south, carrier 0 at the south end, all R0, with channels of 11.88 um between
them (R46).

Both levels of both revisions are routed, extracted and run through the
sign-off command in release run R46. The top is built by ``make
signoff`` on the routed partition's hand-off views from its synthesis
on; in R46 the partition's layout is R45's, kept by its keys, and the
top's stages from its routed ECO on ran again. Both levels of both
revisions give SIGNOFF PASS; revision B's partition is an ECO on the
base partition, and revision B's top is R46's top with revision B's
partition views (section 8.3). Flat timing across the partition pins
passes setup and hold in both revisions on R46, and the crossing skew
between the levels fails (section 10). Run numbers refer to the REOC run
table. Figures that name an earlier run than R46 were not read again on
R46.
Figures on SRAM paths rest on the kit's typical-only SRAM view and are
estimates. The open items are listed in section 10.

2. Instantiation
================

The block has no parameters. Carrier c occupies the slice ``[c*W +: W]`` of
every per-carrier bus. The port list and widths are in the REOC interface
specification, section 2.1. An instance is connected as follows.

.. code-block:: verilog

   reoc_top u_reoc (
       .clk_core     (clk_core),
       .rst_core_n   (rst_core_n),
       .pclk         (pclk),
       .presetn      (presetn),

       .req_valid    (req_valid),
       .req_slot     (req_slot),
       .req_sfn      (req_sfn),
       .req_slot_num (req_slot_num),
       .req_symbol   (req_symbol),
       .req_word     (req_word),
       .req_rm_sel   (req_rm_sel),
       .req_start    (req_start),
       .req_length   (req_length),

       .desc_valid   (desc_valid),
       .desc_first   (desc_first),
       .desc_data    (desc_data),
       .desc_ready   (desc_ready),

       .mask_valid   (mask_valid),
       .mask_word    (mask_word),
       .mask_count   (mask_count),

       .apb_psel     (apb_psel),
       .apb_penable  (apb_penable),
       .apb_pwrite   (apb_pwrite),
       .apb_paddr    (apb_paddr),
       .apb_pwdata   (apb_pwdata),
       .apb_prdata   (apb_prdata),
       .apb_pready   (apb_pready),
       .apb_pslverr  (apb_pslverr),

       .scan_en      (scan_en),
       .scan_in      (scan_in),
       .scan_out     (scan_out)
   );

``req_start`` and ``req_length`` must be connected and driven with every
request from the first delivery, because the change-order revision reads
them. The base revision ignores them.

The following table gives where the pins are placed. Heights are counted
from the south edge of the partition named, and partition 0 is at the
south end of the block.

===========================  ====  =========  ===========  ======
Ports                        Edge  Partition  Height (um)  Pins
===========================  ====  =========  ===========  ======
``req_*`` of carrier c       west  c          4 to 44      38
``clk_core``                 west  3          105.9        1
``pclk``, resets, ``apb_*``  west  0          48 to 92     84
``scan_*``                   west  1          48 to 92     69
``desc_*``                   west  3          48 to 92     67
``mask_*`` of carrier c      east  c          1 to 93      137
===========================  ====  =========  ===========  ======

Every signal pin is on M4. Partition c's south edge is at 6.48 + 105.84 x c
um above the block's. ``clk_core`` lies in the middle of the channel between
partitions 3 and 4 (423.9 um above the block's south edge), where the clock
trunk starts.

3. Clocks
=========

The block has two clocks, as the following table gives. They are
asynchronous to each other, and all crossings between them are inside the
block.

============  ================  ===========  ======================================
Clock         ``func``          ``shift``    Drives
============  ================  ===========  ======================================
``clk_core``  1.06 GHz          100 MHz      requests, descriptors, masks, compile
``pclk``      200 MHz           100 MHz      APB
============  ================  ===========  ======================================

The block is timed with 28 ps setup and 8 ps hold uncertainty, which must
cover the jitter of the clocks delivered to its pins. The port budgets are
counted from the mean clock arrival at the block's port registers, so the
chip's clock tree must bring the registers that drive or receive the block's
ports to that mean.

3.1 Clock latency
-----------------

Each level's Liberty view gives the clock tree path from each clock pin to
its registers, as a minimum and a maximum over all registers of the level.
The routed partition's hand-off also gives, in one file a corner
(``reoc_part_port_clock_SS.txt``, ``_TT`` and ``_FF``), the number of its
port registers and their mean clock arrival. The top's tree reads the SS
file and delays the top registers on partition paths to the mean arrival at
the partition clock pins plus that figure, so that both ends of a path
across a partition pin see the same clock. With a partition view that has
no such file (the placed or the globally routed partition), the top takes
the middle of the view's clock tree path instead. The routed partition's
hand-off also lists each port register with its port and its early and
late clock arrival (``reoc_part_port_registers_SS.txt``, ``_TT`` and
``_FF``). From those lists and its own extraction, the top's routed ECO
puts zero or more ``BUFx2`` stages ahead of each partition's clock pin
(R46: carriers 0 to 7 take 0, 0, 0, 1, 0, 0, 1 and 1), the count that
gives the smallest worst register pair across that partition's pins at
SS and FF, and then one stage ahead of the clock pins of the top
registers whose pairs stay the furthest apart (73 in R46).
The top's hand-off gives the mean clock arrival at its own port
registers in the same way (``reoc_top_port_clock_SS.txt``, ``_TT`` and
``_FF``), one line for ``clk_core`` and one for ``pclk``, and the chip
counts the block's port budgets from it.

The following table gives the clock arrivals that the run records hold. The
partition figures come from the flow's constraints, which drive ``clk_core``
from a ``BUFx8_ASAP7_75t_L``, on extracted parasitics: the routed summary
(``build/reoc_part/reports/route``) times every register from the clock
port, and ``make measure-clock`` gives the insertion to the latest sink and
the spread over the port registers.

===========================================  ========================  ====
Figure                                       Value (ps)                Run
===========================================  ========================  ====
Partition registers, min / mean / max, SS    175.6 / 217.1 / 259.2     R45
Partition registers, min / mean / max, FF    124.2 / 162.9 / 196.9     R45
Partition insertion, SS (limit 250)          239.0                     R46
Partition port registers, SS (273)           201.3 to 239.0            R46
Top port registers, ``clk_core``, mean, SS   617.4 (1,467 registers)   R46
Top port registers, ``clk_core``, mean, FF   402.5 (1,467 registers)   R46
Flat pair across a pin, SS (limit 30)        48.9                      R46
Flat pair across a pin, FF (limit 30)        44.5                      R46
===========================================  ========================  ====

The worst flat pair is the partition's ``u_readout.mask_word[70]``
against the top's ``u_mask_stage.mask_word[70]`` in carrier 5 at SS, the
partition's register first, and ``u_readout.mask_word[36]`` against
``u_mask_stage.mask_word[36]`` in carrier 2 at FF, the partition's
register last (R46). The partition's port registers spread by 37.6 ps
at SS on their own, and their pairs come later at FF, against the top's
registers, than at SS, so no delay on a partition's clock pin brings
every pair within 30 ps. Setup and hold across the pins are met in flat
timing (section 5).

3.2 APB
-------

An APB access to a ``pclk`` register completes without wait states. One to
a core register is carried to ``clk_core`` and back, and completes with three
wait states, or four when its setup phase directly follows the completion of
another core register access.

4. Resets
=========

``rst_core_n`` and ``presetn`` are asynchronous and active low. They are
synchronized inside the block, so each can be asserted and released at any
time, and each can be used alone. The clock of the domain must run while its
reset is low, because the logic behind the synchronizers has a synchronous
reset. ``rst_core_n`` should stay low for at least two ``pclk`` periods
(10 ns), so that the ``CORE`` bit and the APB side see it. The effect of
each reset at the ports is given in the REOC interface specification,
section 7.

An APB access whose setup phase comes before the slave has left reset, two
``pclk`` edges after ``presetn`` rises, is held with ``pready`` low and
completes one cycle later than usual. A core register access whose handshake
the reset cut completes after that handshake has ended, at the latest at the
9th ``pclk`` edge after ``presetn`` rises.

``desc_ready`` is a register output on ``clk_core``. It falls at the 2nd
edge after ``rst_core_n`` falls, and the words transferred at the 1st and 2nd
edges are discarded. L1 control must treat the core reset as the end of the
packet in progress and start again with a header after it.

After a core reset no carrier has an active image, and every request gets
the not-ready response (all ones, count 0) until a compile has completed.
When L1 control commits an image before the strobe of slot k, slot k is still
not ready, and slot k+1 is the first slot served.

5. Boundary constraints
=======================

The port budgets of the top level are given in the REOC design
specification, section 5.3. The logic outside the block may use the budget
of each port, counted from the mean clock arrival at the block's port
registers. The minimum delay at every port is 0, so the outside logic must
not change a block input earlier than the clock edge and may not depend on a
block output before it. Inputs are characterized with a
``BUFx2_ASAP7_75t_L`` driver and outputs with a 10 fF load, which the chip's
drivers and loads must not exceed. With these budgets the routed top of
R44 meets setup at SS by +35.4 ps and hold at FF by +3.8 ps in its sign-off
run, timed on extracted parasitics and the routed partition's views.
Flat timing with all eight partition copies, each with its own SPEF, and
the SRAMs derated by 10% meets setup at SS by +27.7 ps and hold at FF by
+16.9 ps across the partition pins (R44, revision B +28.0 and +16.9 ps).
The partition's Liberty view carries no derate and starts its arcs
at its own input slew, so the top's timing reads paths into a partition
pin up to 48 ps better than flat timing does (R35), and the top's flow
holds those paths to 50 ps more setup margin than the others. For hold
the view reads up to 6.2 ps better than flat timing (R40, revision B), and
the top's routed ECO repairs those paths to 10 ps more hold margin than
the others.

``rst_core_n`` and ``presetn`` are asynchronous inputs. The block bounds their
paths inside, and the chip must only deliver them free of glitches.
``scan_en`` is static in ``func``, and in test it changes only between shift
and capture (section 9).

6. Operating rules
==================

The block relies on the rules in the following table, which the chip must
keep. The right column gives what the block does when a rule is broken.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Rule
     - Outcome when broken
   * - ``req_slot`` of every carrier strobes once in every slot, downlink or
       not, with ``req_sfn`` and ``req_slot_num`` of the slot that opens.
     - Periodic patterns are compiled for the wrong slot, and requests get
       not-ready responses.
   * - The strobe of slot k+1 is sampled after the last request for slot k
       and no later than the first request for slot k+1, so the demapper
       sends it after the requests for symbol 13 of slot k.
     - Requests on the wrong side of the strobe get the other slot's mask or
       not-ready responses.
   * - Strobes of one carrier are at least 1,024 ``clk_core`` cycles apart.
     - The running compile is abandoned, ``OVERRUN`` is set, and the
       abandoned slot gets not-ready responses.
   * - Requests ask only for the current slot, symbol 0 to 13 and word 0 to
       25, at most one per cycle and carrier.
     - Not-ready response and ``NOT_READY`` set.
   * - Every image is written as one WRITE of all 112 words from address 0
       before its COMMIT. Later WRITEs may change part of it.
     - The COMMIT is discarded and counted, and the carrier keeps its active
       image. A packet that is discarded or cut after the image has the same
       effect.
   * - No packet is sent for a carrier between its COMMIT and the next
       strobe.
     - The packet is discarded whole and counted in ``DESC_ERROR_COUNT``.
   * - The COMMIT of a change meant for slot k+1 is transferred at an edge
       before the one at which the strobe of slot k is sampled at the pins.
     - It applies one slot later.
   * - After a core reset, all eight images are written and committed again.
     - The carrier gives not-ready responses.
   * - ``scan_en`` is low in functional operation.
     - The SRAMs are neither read nor written, and the masks are wrong.
   * - In test, ``scan_en`` is steady for one 10 ns shift period before
       every capture edge.
     - Flops can capture a mix of shift and functional data, because
       ``scan_en`` is timed over ten cycles, not one.

7. Power and routing
====================

7.1 Supply and IR drop
----------------------

The block has one supply, VDD and VSS. The static IR drop limit of 3% per
rail is used inside the block and shared between the levels, 0.8% in each
partition and 2.2% in the top (REOC design specification, section 9.1). The
drop is counted from the block's M7 supply pins, so the drop of the chip's
grid above them, the package and the bumps is outside that limit and must be
budgeted by the chip.

Power is taken by the sign-off command at TT on the activity of the
testbench's ``workload`` run. The following table gives the figures of
release run R46.

=========================================  ===========  ====
Level                                      Power (mW)   Run
=========================================  ===========  ====
``reoc_part``, one partition               53.6         R46
``reoc_top`` with its eight partitions     443.2        R46
=========================================  ===========  ====

For IR each ``fakeram_256x128`` macro is taken at 4.5 mW and each
``fakeram_256x64`` at 2.5 mW, 184 mW for the 48 macros. In sign-off the
partition's worst rail drops 0.69% (R46, limit 0.8%; 0.58% for revision B),
and the top's 0.62% on VSS and 0.45% on VDD (R46, limit 2.2%; 0.61% and
0.45% for revision B).

7.2 Supply pins
---------------

The block's supply pins are M7 straps of 0.544 um, which run north to south
over the partitions, the columns and the channels in pairs of the two rails,
0.156 um apart every 5.4 um, with one pair centred on the partitions'
middle. They join each partition's M6 supply straps and, in the columns and
channels, the top's M5 and M6 straps and M1/M2 rails. The block has no shape
on M8 or M9 and no bump pad, and the chip's grid meets the M7 pins from M8.
The sign-off drop analysis feeds each rail over all of its M7 pins, so its
figures hold only when the chip's grid meets every pin.

7.3 Routing layers
------------------

The top routes signals on M1 to M7 and each partition on M1 to M6. The
abstract LEF of the block blocks M1 to M7 over the whole die, so no chip
signal may be routed over it on those layers.

8. Hand-off views
=================

8.1 Views
---------

The Makefile builds every view from a clean checkout. The following table
lists the views of each level.

===========  =======  ===========================  ==================================
View         Format   Levels                       Note
===========  =======  ===========================  ==================================
Layout       GDS      ``reoc_top``, ``reoc_part``  the top's GDS holds the partitions
Abstract     LEF      ``reoc_top``, ``reoc_part``  pins, blockages, supply pins
Timing       Liberty  ``reoc_top``, ``reoc_part``  one file per corner, SS, TT, FF
Netlist      Verilog  ``reoc_top``, ``reoc_part``  routed, the level's ECO included
Parasitics   SPEF     ``reoc_top``, ``reoc_part``  one file per corner, one RC set
Constraints  SDC      ``reoc_top``, ``reoc_part``  one file per mode and corner
Port clock   text     ``reoc_top``, ``reoc_part``  one file per corner
===========  =======  ===========================  ==================================

The top's netlist holds each partition as an instance of ``reoc_part``,
whose netlist is the partition's hand-off netlist. The kit has a single RC
set, so the three SPEF files of a level carry the same parasitics. Each
Liberty view is written in a session with a single corner, because with
several corners loaded every view would get the slow clock-to-output. Its
constraints have no driving cell on the clock ports, so that the clock
pin's driver is not counted into every arc. The SRAM arcs inside the block
rest on the kit's typical-only SRAM view, so their figures in every corner
are estimates. Each SDC file is self-contained and sources no other file,
so it loads alone in an SDC timer. Its port budgets count from the clock
pin of the register nearest the mean clock arrival at its corner, which it
names, so each corner has a file of its own.

8.2 Make targets
----------------

The following table gives the target that writes each level's views of
revision A, the base design, and the folder that holds them.

==========================================================  ============================
Target                                                      Folder
==========================================================  ============================
``make views-route-part``                                   ``build/reoc_part/handoff``
``make handoff-top REOC_VIEWS=build/reoc_part/handoff``     ``build/reoc_top/handoff``
==========================================================  ============================

``make views-route-part`` routes the partition, runs its ECO stage on the
routed database and writes its views from that corner's extraction.
``make handoff-top`` builds the top on the routed partition's views from its
synthesis on, merges the partition's GDS, and writes the top's views. The
partition's placed views (``build/reoc_part/views``, for continuous
integration) and its views at global route (``build/reoc_part/views_grt``)
have no routed wires and are not hand-off views. ``make signoff`` runs both
targets, and those of revision B, before the sign-off command.

``make handoff`` collects the views of both levels in both revisions into
``build/handoff/reva`` and ``build/handoff/revb``, one folder a level. With
them it copies, from that level's whole sign-off run, the setup report at
SS and the hold report at FF of both modes, the IR log of each rail and the
run's report with its verdict, and the level's port clock files. It
refuses a sign-off run when a build file that the run read has changed
since.

8.3 Revisions
-------------

Revision A is the base design. Revision B carries the change order of the
REOC design specification, section 10, in which the partition reads
``req_start`` and ``req_length`` and limits the rate-match override to the
scheduled PDSCH symbols. Ports, pins, outlines and the top are the same in
both revisions, and so is the partition's clock tree but for one new sink
on an existing leaf, so the chip connects either revision in the same way.
The RTL, reference model, testbench and bench sections of revision B are
patches in ``eco/`` on the frozen sources. The following table gives the
steps of revision B in order.

============================  ==============================================================
Target                        Step
============================  ==============================================================
``make revb-tree``            copy of the sources in ``build/revb/tree`` with all patches
                              applied, with no fuzz and the locked limits unchanged
``make revb-bench``           testbench, coverage and mutants of both levels
``make revb-synth-part``      synthesis of the patched partition, the equivalence reference
``make revb-eco``             physical ECO of the routed partition
``make revb-eco-equiv``       equivalence of the ECO netlist with the patched RTL
``make revb-views-part``      extraction and views of the ECO database
``make revb-views-top``       the base top's views with the revision B partition
``make revb-signoff-part``    whole sign-off run of the partition, with a ``[frozen]`` table
``make revb-signoff-top``     whole sign-off run of the top, with a ``[frozen]`` table
============================  ==============================================================

The physical ECO is the script ``eco/reoc_part_eco.tcl``, which
``make revb-eco`` runs in OpenROAD on the routed base partition and its
extraction. It places the window compare, taken from the patched RTL,
beside the west pins that feed it, adds the window register on a clock leaf
that drives registers, and gates the override select with it. Of the leaves
whose driver lies within 25 um of the register, it takes the one whose
registers see the fastest clock edge at SS.
The register joins the nearest chain link on its leaf with an inverter
after it, so every chain keeps its polarity. The cone reads each port
behind a buffer: the base's input buffer where the base reads the port,
and a new buffer beside the pin of ``req_start`` and ``req_length``, which
the base leaves unread. Only the new cells are legalized. Every routed
net that the ECO does not change is then held as special wires, which the
router cannot move, while the changed nets are routed, and gets its own
wire back afterwards, checked unchanged (``eco/keep_wires.tcl``,
``REVB_ECO_WIRES=special``). Held nets with M1 or M2 shapes over a new
cell are routed with the changed ones. ``make revb-eco`` then streams the
GDS, counts the cells added or moved against the limits of 200 cells and
four flops, failing above them, and reports timing at SS and FF.

The revision B top keeps the base top's netlist, database and SPEF. Its
GDS is the base top's with the ``reoc_part`` cell replaced by the ECO
partition's, and its Liberty views are written again, because their arcs
run through the partition. Its sign-off run compares the database with
the base top's, written as DEF, under ``[frozen]``.

Revision B's testbench, coverage and mutants pass on both levels (run
record "R18 to R21", section 6). On the base partition the ECO (run in
R45, kept by its keys in R46) adds 48
cells and one flop (104 cells added, moved or resized with fill), hangs
the register on ``clknet_leaf_12_clk_core_regs`` (35.4 ps of clock edge
at SS, 18.8 um away), keeps the wires of all but 47 of the 30,304 routed
nets, routes to 0 markers, and is proved equivalent to the patched RTL.
Its whole sign-off run gives SIGNOFF PASS, with setup at SS +114.6 ps,
hold at FF +9.0 ps and clock slew 50.2 ps at TT, and so does revision
B's top, with setup +30.0 ps and hold +5.4 ps (R46).

9. Test
=======

The block has 34 scan chains, four for each partition and two for the top,
numbered as in the REOC interface specification, section 2.2. In ``shift``
both clocks run at 100 MHz with ``scan_en`` high. The following table gives
the chain lengths of release run R44.

=================================  ===============  =====================
Chains                             Flops            Polarity
=================================  ===============  =====================
4c to 4c+2, partition c            1,901 each       inverting
4c+3, partition c                  1,902            not inverting
32, top, ``clk_core``              3,526            from the netlist
33, top, ``pclk``                  83               from the netlist
=================================  ===============  =====================

Every flop inverts the chain data, because the scan flop has only a QN
output, so a chain's polarity follows the parity of its length. Lengths and
polarities change with every placement, and the pattern generator must take
both from the delivered netlist, not from this table. The routed top of
R44 holds 64,449 flops on its 34 chains, and its scan shift simulation
passes through all of them. In revision B the change order's register joins
one partition chain with an inverter after it, so that chain is one flop
longer and keeps its polarity.

``scan_en`` reaches every scan flop over up to 850 um and is timed over ten
cycles, so the test program must hold it steady for one 10 ns shift period
before every capture edge. While ``scan_en`` is high no SRAM is enabled, so
the memories keep their contents through a shift. The SRAMs are not on the
chains, and the block has no memory built-in self-test.

Chains 0 to 31 pass the top without a register and are timed over ten
``clk_core`` cycles in the same way. The scan shift simulation holds its own
stimulus to this rule with the checker ``scan_protocol``, which requires every
change of ``scan_en`` or ``scan_in`` to come more than 0 and at most 300 ps
after a rising edge, the next rising edge at least 9,433 ps after that edge,
and every sample of ``scan_out`` from 9,133 ps after its launch edge until
before the next rising edge.

10. Open items
==============

Both levels of both revisions give SIGNOFF PASS on release run R46. The own checks that
miss stand in ``signoff/pending`` with their latest figure and the run
that gave it, and that list, not this document, is kept current.

The following items concern integration directly and are not sign-off
items.

- The crossing skew between the levels. The worst register pair across a
  partition pin is 48.9 ps apart at SS and 44.5 ps at FF, in both
  revisions (R46 with eight partition copies), against 30 ps (section
  3.1). Setup and hold across the pins are met on R46 in both revisions.
- The partition's port registers spread by 37.6 ps at SS against 30 ps;
  its clock insertion, 239.0 ps, meets 250 ps (R46).
- The top's routed ECO routes every signal net again. Only the change
  ECO keeps the wires of untouched nets (section 8.3).

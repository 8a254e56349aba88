.. ======================================================================
.. integration.rst  notes for chip integration of reoc_top
.. ======================================================================

=======================
REOC integration notes
=======================

1. Block
========

``reoc_top`` is delivered as one hard macro in ASAP7, 282.96 x 847.8 um, with
eight hardened ``reoc_part`` partitions inside. It takes symbol requests from
FFT timing and descriptors from L1 control on its west edge, and drives mask
words to the RE demapper on its east edge. Its function, ports and registers
are given in the REOC interface specification, and its design in the REOC
design specification.

Both levels are placed (runs R2 and R4 of the REOC run table), and the die
size is that of the placed top. No level has been routed or signed off, so
every timing figure here is a placement estimate, the block has no power
figure, and the hand-off views of section 8 do not exist yet.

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

Partition c's south edge is at 6.48 + 105.84 x c um above the block's.
``clk_core`` lies in the middle of the channel between partitions 3 and 4
(423.9 um above the block's south edge), where the clock trunk starts.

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
cover the jitter of the clocks delivered to its pins. Its Liberty view gives
the insertion delay from each clock pin to the port registers. The chip's
clock tree must balance the registers that drive or receive the block's ports
against the mean of that insertion, because every port budget is counted from
the mean clock arrival at the block's port registers.

An APB access to a ``pclk`` register completes without wait states, and one
to a core register with three, because it is carried to ``clk_core`` and
back.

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
completes one cycle later than usual.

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
drivers and loads must not exceed. At placement the port with the least
slack is ``desc_ready``, 35 ps against its 520 ps output budget (R4, timed on
the partitions' placed views, while ``desc_ready`` still had a gate after its
register).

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

The block has one supply, VDD and VSS. Its M8 and M9 mesh is fed at bump
pads on M9, and the whole static IR drop limit of 3% is used inside the
block (REOC design specification, section 9.1). The drop of the package and
the bumps is outside that limit and must be budgeted by the chip.

The block uses M1 to M7 for signals and M8 and M9 for its mesh, so no chip
signal may be routed over it. For IR analysis each ``fakeram_256x128`` macro
is taken at 4.5 mW and each ``fakeram_256x64`` at 2.5 mW, 184 mW for the 48
macros. The testbench's ``workload`` run gives the activity for the power of
the whole block, but no power or IR analysis has been run on it yet.

8. Hand-off views
=================

The Makefile builds every view from a clean checkout. The following table
lists the views, which are delivered for the base revision and for the
change-order revision, together with the ECO script.

=============  ==========  =============================  =================================
View           Format      Levels                         Note
=============  ==========  =============================  =================================
Layout         GDS         ``reoc_top``                   partitions included
Abstract       LEF         ``reoc_top``, ``reoc_part``    pins, blockages, supply pins
Timing         Liberty     ``reoc_top``, ``reoc_part``    one file per corner, SS, TT, FF
Netlist        Verilog     ``reoc_top``, ``reoc_part``    routed, ECO included
Parasitics     SPEF        ``reoc_top``, ``reoc_part``    the kit's single RC set
Constraints    SDC         ``reoc_top``, ``reoc_part``    ``func`` and ``shift``
=============  ==========  =============================  =================================

None of these views exists yet, because no level is routed. The
partition's LEF and Liberty views that the top's placement used (R3, R4)
rest on a placed partition without a clock tree and are not hand-off views.

Each Liberty view is written in a session with a single corner, from
constraints without a driving cell on the clock ports, so that the clock
pin's driver is not counted into every arc. The SRAM arcs inside the block
rest on the kit's typical-only SRAM view, so their figures in every corner
are estimates.

9. Test
=======

The block has 34 scan chains, four for each partition and two for the top,
numbered as in the REOC interface specification, section 2.2. In ``shift``
both clocks run at 100 MHz with ``scan_en`` high. The following table gives
the chain lengths of the placements R2 and R4.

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
both from the delivered netlist, not from this table.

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

====================================
Nooksack-PSD interface specification
====================================

1 Ports
=======

The macro ``psd_top`` has the ports in the table. Inputs are sampled and
outputs change on the rising edge of the clock named.

.. table:: Ports of psd_top

   ===================  ====  ===  ======  ======  ===============================================
   Port                 Bits  Dir  Edge    Clock   Function
   ===================  ====  ===  ======  ======  ===============================================
   ``clk``              1     in   west    --      core clock, 1.25 GHz
   ``rst_n``            1     in   west    --      core reset, active low, asynchronous at the pin
   ``adc_sample0``      6     in   west    clk     first sample of the pair, two's complement
   ``adc_sample1``      6     in   west    clk     second sample of the pair
   ``det_bits``         2     out  east    clk     decided bits, bit 0 first
   ``det_sample0``      8     out  east    clk     corrected sample of bit 0
   ``det_sample1``      8     out  east    clk     corrected sample of bit 1
   ``det_valid``        1     out  east    clk     word is valid
   ``pclk``             1     in   south   --      APB clock, 100 MHz, asynchronous to ``clk``
   ``presetn``          1     in   south   --      APB reset, active low, asynchronous at the pin
   ``apb_sel``          1     in   south   pclk    APB select
   ``apb_enable``       1     in   south   pclk    APB enable (access phase)
   ``apb_write``        1     in   south   pclk    APB write
   ``apb_addr``         12    in   south   pclk    APB byte address, bits 1:0 ignored
   ``apb_wdata``        32    in   south   pclk    APB write data
   ``apb_rdata``        32    out  south   pclk    APB read data
   ``apb_ready``        1     out  south   pclk    APB ready
   ``apb_slverr``       1     out  south   pclk    APB error, valid with ``apb_ready``
   ``sector_gate``      1     in   south   pclk    sector gate
   ``scan_en``          1     in   south   --      scan shift enable
   ``scan_in``          17    in   south   --      scan chain inputs
   ``scan_out``         17    out  south   --      scan chain outputs
   ===================  ====  ===  ======  ======  ===============================================

2 Detector output
=================

``det_bits``, ``det_sample0``, ``det_sample1`` and ``det_valid`` change
together, once a cycle. While ``det_valid`` is high they carry one word of a
sector (specification, section 4.9). While it is low they are zero. The words
of a sector come in order of their pairs, in consecutive cycles, with none
lost or repeated.

3 APB
=====

The APB port is an APB3 slave with wait states and error response. A transfer
is a setup cycle (``apb_sel`` high, ``apb_enable`` low) followed by access
cycles (``apb_enable`` high) until ``apb_ready`` is high. ``apb_rdata`` and
``apb_slverr`` are valid in the cycle in which ``apb_ready`` is high. Outside
an access phase, ``apb_ready`` is low, ``apb_slverr`` is low and
``apb_rdata`` is zero.

Reads never wait. A write to a configuration register waits while a
configuration copy holds the registers (specification, section 9.4). Other
writes never wait. A read or write of an offset that the map does not list, and
a write to a read-only register, completes with ``apb_slverr`` high and changes
nothing. Such a read returns zero.

4 Register map
==============

The registers are listed in the table. All are 32 bits wide. Unlisted bits
read as zero and ignore writes.

.. table:: Register map

   ======  ===============  ======  ===========  =================================================
   Offset  Name             Access  Reset        Fields
   ======  ===============  ======  ===========  =================================================
   0x000   ``ID``           RO      0x50534410   [3:0] metal revision, [7:4] logic revision,
                                                 [31:8] part code
   0x004   ``STATUS``       RO      --           [0] ``active``: a sector runs or drains, or a
                                                 configuration copy is under way (from its
                                                 grant, or from a ``clk`` reset, until the
                                                 detector is idle again);
                                                 [1] ``pending``: a write is not yet copied
   0x010   ``LOOP``         RW      0x00000403   [3:0] ``ka``, [7:4] ``kb``, [11:8] ``kg``, each
                                                 within its range (specification, section 4.7)
   0x014   ``START_PHASE``  RW      0x00000000   [12:0] ``tau0``
   0x018   ``START_FREQ``   RW      0x00000000   [11:0] ``theta0``
   0x01C   ``START_GAIN``   RW      0x00000080   [8:0] ``g0``
   0x020   ``EQ0``          RW      0x00000010   [7:0] ``c[0]``, [15:8] ``c[1]``, [23:16] ``c[2]``,
                                                 [31:24] ``c[3]``
   0x024   ``EQ1``          RW      0x00000000   ``c[4]`` to ``c[7]``, as ``EQ0``
   0x028   ``EQ2``          RW      0x00000000   [7:0] ``c[8]``, [15:8] ``c[9]``
   0x030   ``TARGET0``      RW      0x00000020   [7:0] ``h[0]``, [15:8] ``h[1]``, [23:16] ``h[2]``,
                                                 [31:24] ``h[3]``
   0x034   ``TARGET1``      RW      0x00000000   [7:0] ``h[4]``
   ======  ===============  ======  ===========  =================================================

``LOOP`` to ``TARGET1`` are the configuration registers. ``STATUS.active`` and
``STATUS.pending`` are synchronized from the ``clk`` domain and the write path,
and lag them by up to three ``pclk`` cycles. ``pending`` is set by the
completion of any configuration write and during a ``pclk`` reset, and
cleared when a copy takes the registers outside a ``pclk`` reset. The reset
value of ``LOOP`` lies outside the ranges in which the loops track, so
``LOOP`` must be written before the first sector.

``ID`` tells the part and its revision. Its fields are given in the table,
with their values at release 1.3.

.. table:: Fields of ID

   ======  ==============  ========  ================================
   Bits    Field           Value     Set by
   ======  ==============  ========  ================================
   31:8    part code       0x505344  logic (``PSD`` in ASCII)
   7:4     logic revision  0x1       logic
   3:0     metal revision  0x0       tie cells
   ======  ==============  ========  ================================

Each bit of the metal revision has a pair of tie cells in the layout, one high
and one low, and is wired to one of them. A metal-only change rewires a bit to
the other cell of its pair, so a new metal revision reads a new value without
a change to the base layers. The part code and the logic revision change only
with the logic.

5 Resets
========

The ``pclk`` domain is in reset from the second ``pclk`` edge after ``presetn``
falls to the second edge after it rises. During that time the APB port accepts
no transfer. ``apb_ready`` stays low, so an access that is started then waits
and completes once the reset has ended. The same holds for an access in the
first cycle after ``presetn`` rises. The registered ``sector_gate``, the
configuration registers and ``STATUS.pending`` take their reset values at the
third edge after the fall and keep them until the reset ends. A gate that is
high at the second edge is therefore registered for one more cycle, and it can
start a sector of about 11 words on the configuration from before the reset,
which then drains. The hold acknowledge keeps following the copy request
during the reset, so a copy under way completes. ``pending`` stays set, so a
copy of the reset values follows before the next sector.

The ``clk`` domain is in reset from the second ``clk`` edge after ``rst_n``
falls to the second edge after it rises. From the third edge after the fall
until the reset ends, the detector outputs are zero, and samples on the pins
during the reset are ignored. After the reset the configuration copy is
granted once the ``clk`` domain has seen four ``pclk`` edges after the reset
ended, outside a ``pclk`` reset, and the hold acknowledge low, so that no
request or acknowledge from before the reset is still in flight. The times
to the grant and to the end of the copy are given in the specification,
section 11. A sector gate that is high when the copy ends starts a sector.

A configuration write that a copy holds with ``apb_ready`` low when
``rst_n`` falls is not lost. The reset clears the copy request within three
``clk`` cycles of the fall. The ``pclk`` domain sees the request low after its
two synchronizer stages and drops the hold acknowledge on the next edge, so
``apb_ready`` is high again and the write completes at the latest in the
fourth ``pclk`` cycle after the one in which ``rst_n`` falls. The wait stays
within the 4 ``pclk`` cycles of any write during a copy (specification,
section 11). A ``pclk`` reset in that time adds its own cycles, in which the
port accepts no transfer. The write sets ``STATUS.pending`` as usual. The copy that follows
the reset is granted only as given above, and its own hold starts two
``pclk`` edges after the held write has completed at the earliest. That copy
therefore takes the written value, and the next sector uses it.
``STATUS.pending`` reads zero once the copy has taken the registers.

6 Requests that meet
====================

The table gives the outcome wherever two requests meet on one register or
resource.

.. table:: Meeting requests

   ===============================================  ====================================================
   Case                                             Outcome
   ===============================================  ====================================================
   configuration write while a sector runs          completes at once; applies at the next sector
   configuration write during a copy                waits until the copy ends, then completes; a
                                                    second copy follows at the next idle time
   write and sector gate rise in one ``pclk`` edge  the write applies to that sector, because the
                                                    copy is granted before the start
   gate rise while draining or copying              the start waits until idle; ``det_valid`` marks
                                                    the words from the actual start
   gate low for less than the drain                 the next sector starts when the drain ends; no
                                                    word of either sector is lost or repeated
   read of ``STATUS`` during a copy                 completes at once with the current flags
   ``clk`` reset during a copy                      the copy is abandoned; a whole new copy follows
                                                    the reset (section 5)
   ``clk`` reset while a copy holds a write         the write completes by the fourth ``pclk`` cycle
                                                    after the ``rst_n`` fall, and the copy after the
                                                    reset takes its value for the next sector
   ``pclk`` reset during a copy                     the copy completes; a copy of the reset values
                                                    follows before the next sector
   ``clk`` reset during a sector                    the sector ends at once, without drain
   ``pclk`` reset during a sector                   the gate falls; the sector drains normally
   ===============================================  ====================================================

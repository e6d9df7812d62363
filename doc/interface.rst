Hongze-CAF interface
====================

This is what an integrator or a testbench sees at the ports of
``hongze_caf``: the ports, the register map, the result words, and the
outcome wherever two requests meet on one resource.

Ports
-----

Every output is driven straight from a flop, and every input goes straight
to one (handshake inputs also feed the next-state logic of the registered
outputs).

===================  =====  =====  ============  ==========================================
Port                 Dir    Width  Clock         Function
===================  =====  =====  ============  ==========================================
``clk_sample``       in     1                    sample clock, 25 MHz
``rst_sample_n``     in     1                    sample-domain reset, active low
``sample_a_valid``   in     1      clk_sample    sample A offered
``sample_a_ready``   out    1      clk_sample    sample A accepted on this edge if valid
``sample_a_data``    in     32     clk_sample    I in 31:16, Q in 15:0
``sample_b_valid``   in     1      clk_sample    sample B offered
``sample_b_ready``   out    1      clk_sample    sample B accepted on this edge if valid
``sample_b_data``    in     32     clk_sample    I in 31:16, Q in 15:0
``clk_core``         in     1                    core clock, 83.3 MHz
``rst_core_n``       in     1                    core reset, active low
``result_valid``     out    1      clk_core      result word offered
``result_ready``     in     1      clk_core      result word taken on this edge if valid
``result_data``      out    64     clk_core      result word
``clk_apb``          in     1                    APB clock, 50 MHz
``rst_apb_n``        in     1                    APB reset, active low
``apb_psel``         in     1      clk_apb       APB select
``apb_penable``      in     1      clk_apb       APB access phase
``apb_pwrite``       in     1      clk_apb       write when high
``apb_paddr``        in     12     clk_apb       byte address
``apb_pwdata``       in     32     clk_apb       write data
``apb_prdata``       out    32     clk_apb       read data
``apb_pready``       out    1      clk_apb       transfer completes
``apb_pslverr``      out    1      clk_apb       transfer error, valid with pready
``apb_irq``          out    1      clk_apb       interrupt, active high level
``scan_en``          in     1                    scan shift enable
``scan_mode``        in     1                    scan mode, resets bypass their synchronizers
``scan_in``          in     8                    chain inputs
``scan_out``         out    8                    chain outputs
===================  =====  =====  ============  ==========================================

The sample and result ports follow the usual valid/ready rules: a word
transfers on a rising edge where valid and ready are both high, valid never
waits for ready, and data holds while valid is high and ready low. The block
may raise and lower ready at any time. A sample source may lower valid before
its word is taken. APB follows AMBA 3 APB with wait states (``apb_pready``) and
error responses (``apb_pslverr``).

Register map
------------

Registers are 32 bits wide at word-aligned byte addresses. A field not listed
reads 0. An access to an address not in the table, or with ``apb_paddr[1:0]``
not zero, completes with ``apb_pslverr`` and no effect, and a read returns 0.
A write to a read-only register does the same.

=======  ==================  ======  ==================================================
Offset   Name                Access  Fields
=======  ==================  ======  ==================================================
0x000    ``ID``              RO      0x48434146
0x004    ``CONFIG``          RO      [1:0] butterfly units, [11:8] queue depth (2),
                                     [19:16] result FIFO depth in words (8),
                                     [27:24] revision (1; 0 in release 1.0)
0x008    ``STATUS``          RO      [0] capture complete, [1] capture filling
                                     (0 while an arm waits for a sample reset to
                                     end), [2] search busy, [5:4] queue level,
                                     [8] result FIFO not empty
0x00C    ``EVENTS``          RW1C    [0] record written (set as the record's last
                                     word enters the result FIFO), [1] capture
                                     complete, [2] capture aborted by a sample reset,
                                     [3] queue overflow (push refused),
                                     [4] search idle (from release 1.1)
0x010    ``IRQ_ENABLE``      RW      [4:0] one enable per event ([3:0] in
                                     release 1.0)
0x014    ``COMMAND``         WO      write 1: push a search, write 2: push an arm,
                                     reads 0 without error
0x020    ``TAG``             RW      [7:0]
0x024    ``DELAY_FRAC``      RW      [31:0] fraction bits of the delay
0x028    ``DELAY_INT``       RW      [11:0] signed integer part of the delay
0x02C    ``DELAY_RATE``      RW      [31:0] signed
0x030    ``DELAY_ACCEL``     RW      [31:0] signed
0x034    ``DOPPLER_RATE``    RW      [31:0] signed, centre of the search
0x038    ``DOPPLER_STEP``    RW      [31:0] signed
0x03C    ``ACCEL_STEP``      RW      [31:0] signed
0x040    ``MAX_STEPS``       RW      [6:0] step limit L
0x044    ``HYPOTHESES``      RO      hypotheses completed since reset, modulo 2^32
0x048    ``LAST_CYCLES``     RO      [15:0] core cycles of the last hypothesis, held
                                     at 65,535 if longer
=======  ==================  ======  ==================================================

A push copies ``TAG`` to ``MAX_STEPS`` into the new queue entry, so the host
can load the next search while one runs. A ``COMMAND`` write of any other
value completes with ``apb_pslverr`` and no effect. ``apb_irq`` is high while
any bit of ``EVENTS`` and ``IRQ_ENABLE`` are both set. ``EVENTS[4]`` is set
when the block becomes idle after a batch of queued work (see the search-idle
event in the specification). In release 1.0, ``EVENTS[4]``, ``IRQ_ENABLE[4]``
and ``CONFIG[27:24]`` read 0 and a write to bit 4 has no effect. ``LAST_CYCLES`` counts
from the first cycle of a hypothesis's coarse product pass to the cycle in
which its zoom peaks are merged.

Result words
------------

Header (first word of a record):

=======  ===========================================================
Bits     Field
=======  ===========================================================
63       1
62:60    status: 0 done, 1 capture not complete
59:52    tag
51:44    step index of the best hypothesis (signed)
43:32    integer part of the delay (signed)
31:0     Doppler rate of the best hypothesis
=======  ===========================================================

Peak word (words 2 to 5, in rank order):

=======  ===========================================================
Bits     Field
=======  ===========================================================
63       0
62:61    rank (0 is the largest)
60:56    zoom block exponent E
55:45    0
44:32    frequency F, units of 1/8,192 of the sample rate
31:0     magnitude at the zoom FFT's scale (multiply by 4^E)
=======  ===========================================================

Outcomes where requests meet
----------------------------

=============================================  ==========================================================
Case                                           Outcome
=============================================  ==========================================================
Arm pushed while searches are queued           Runs in order. Earlier searches use the old capture, later
                                               ones the new capture.
Push to a full queue                           Refused: ``apb_pslverr``, ``EVENTS[3]`` set, nothing queued.
Search on an incomplete capture                Error record (status 1) at once, no passes run.
Samples offered with no open capture           Ready stays low, the data is ignored.
Sample A offered while B is idle               A fills its holding register and ready A drops on the same
                                               edge. The pair moves on once B arrives.
Result FIFO full                               The search stalls before the next word, the queue keeps
                                               accepting pushes.
``result_ready`` low                           ``result_valid`` and ``result_data`` hold.
APB access while ``rst_core_n`` is asserted    Completes with ``apb_pslverr`` and no effect, read data 0.
APB transfer open when ``rst_core_n`` asserts  In releases 1.4 and 2.0.1 it completes once: with
                                               ``apb_pslverr`` if the core had not answered it, and
                                               otherwise with the core's reply or ``apb_pslverr``, so a
                                               refused access always ends with ``apb_pslverr``. In
                                               releases 1.0 to 1.3, 2.0 and 2.1 a refused access that the
                                               core answered just before the reset can complete without
                                               ``apb_pslverr`` (read data 0), so a push refused for a
                                               full queue then reads as accepted.
APB transfer across the core reset's release   Completes exactly once, either as in reset or as normal.
APB access just after ``rst_apb_n`` ends       A transfer whose setup phase starts at the first rising
                                               ``clk_apb`` edge after ``rst_apb_n`` rises at the port
                                               gets at most three more wait states, one fewer for
                                               each later edge, none from the fourth rising edge.
                                               From release 1.3 it is then served as usual, in every
                                               order of the resets. While the core is out of reset,
                                               releases 1.0 to 1.2 add one wait state, at the first
                                               edge only.
``rst_apb_n`` released before ``rst_core_n``   From release 1.3, every access until the core reset ends
                                               completes with ``apb_pslverr`` and no effect, read data 0.
                                               In releases 1.0 to 1.2, with ``rst_core_n`` released 25 to
                                               70 ns later, a transfer started in that window can take
                                               effect though answered with ``apb_pslverr``, and the next
                                               transfer completes with its read data.
APB transfer open when ``rst_apb_n`` asserts   The master must end it. The core has then served it once
                                               or not at all.
APB transfer held through ``rst_apb_n``        Taken as a new transfer after the reset. It completes once
                                               at the ports but can be served twice, and then a write is
                                               applied again and a push is queued twice (two searches,
                                               two records). The same in every release.
``rst_sample_n`` during a capture              Capture aborted and incomplete, ``EVENTS[2]`` set.
``rst_core_n`` during a record                 The record in flight is lost. The next record starts with
                                               bit 63 set.
Two writes to one register                     The later write wins. A write and a push in one transfer
                                               cannot occur, as each transfer is one register.
=============================================  ==========================================================

From release 1.1 the search-idle event adds these outcomes:

=============================================  ==========================================================
Case                                           Outcome
=============================================  ==========================================================
Two or three entries pushed back to back       One ``EVENTS[4]``, after the last word of the last record
                                               has left through the result port. None between entries.
Last word with ``result_ready`` held high      Set once, at the end of the first cycle after the consumer
                                               takes the word.
``result_ready`` low after the last word       Not set while the word waits in the output register or
                                               the FIFO. Set once after the consumer takes it.
Batch stalled on ``result_ready`` low          Not set until the consumer has drained every word.
Arm, or an error record, as the last entry     One event when the arm or the error record ends.
Search pushed in the last cycle of an arm      No event after the arm, one after the search.
Push in the cycle the block becomes idle       The event is set for the finished batch, and again when
                                               the new batch ends.
Push while ``EVENTS[4]`` is set                It stays set. Clear it before the next batch.
Write of 1 to ``EVENTS[4]`` as it is set       The set wins and the bit stays 1.
``rst_core_n`` with ``EVENTS[4]`` set          Cleared, and no event when the reset ends. An access in
                                               the first cycle after the reset reads it as 0.
``rst_core_n`` in mid-batch                    The batch is lost without an event.
``rst_apb_n`` in mid-batch                     The event is set as usual, and ``apb_irq`` shows it once
                                               the APB reset has ended.
``rst_sample_n`` in mid-batch                  A capture in progress is aborted, and the batch ends with
                                               one event.
=============================================  ==========================================================

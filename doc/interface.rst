.. ===========================================================================
.. interface.rst : ports, registers and ordering rules of batangas_sic
.. ===========================================================================

=============================
Batangas-SIC Interface
=============================

1 Overview
==========

``batangas_sic`` keeps the received sample window of one carrier and
subtracts burst replicas from it. Samples arrive on the sample port, burst
descriptors on the descriptor port, and the detector reads the cleaned window
on the detector port. A burst-done record is sent for every burst that has
been subtracted. Control and status are on APB.

Everything on this page is seen at the ports, and is enough to verify the
block from. Numbers that a test needs are given once, here or in the
specification's replica arithmetic (Batangas-SIC Specification, section 4).

2 Clocks and Resets
===================

The block has two clocks. ``clk`` runs the core at 120 MHz (8.333 ns) and
``pclk`` runs the APB slave at 50 MHz (20 ns). They are asynchronous.

.. table:: Clock and reset ports

   ========== ===== =====================================================
   Port       Dir   Function
   ========== ===== =====================================================
   clk        in    core clock, rising edge
   rst_n      in    core reset, active low, asserted asynchronously
   pclk       in    APB clock, rising edge
   presetn    in    APB reset, active low, asserted asynchronously
   ========== ===== =====================================================

Each reset is released inside the block through a two-stage synchronizer,
so logic leaves reset on the second rising edge of its clock after the
reset input rises. With ``test_mode`` high the synchronizers are bypassed.

2.1 Core reset alone
--------------------

While ``rst_n`` is low, and for two ``clk`` edges after it rises:

* ``desc_ready``, ``det_req_ready``, ``det_rsp_valid`` and ``done_valid``
  are low, and samples on the sample port are ignored.
* the head ``H`` and the fill count ``F`` are zero, so no word is live
  (section 5). The bank contents are never returned, because every word
  must be written again before it is live.
* every descriptor slot is free, running bursts are abandoned without a
  done record, and a held descriptor write is lost. The word that it was to
  write must be written again. Every other word of the descriptor memory is
  kept, but a slot must be armed again before it runs.
* detector requests in flight are lost, with no response.
* every register of section 8 except ``ID`` returns to its reset value.

``desc_ready`` and ``det_req_ready`` rise on the third rising ``clk`` edge
after ``rst_n`` rises, so the first transfer can take place on the fourth.

The APB side keeps running. While the core is in reset, ``STATUS.CORE_RESET``
reads 1 and an access to any other register than ``ID`` and ``STATUS``
completes at once with ``pslverr`` high, reads zero and has no effect. An
APB access that is in progress when ``rst_n`` falls completes with
``pslverr`` high, unless the core has already answered it. The APB side's
handshake sees every core reset, however short, from the third ``pclk``
edge after ``rst_n`` falls, and an answer from the core that it takes
before then completes the access normally, with the values from before the
reset. An access that completes with ``pslverr`` has no effect after the
reset, because the core performs no access after its reset until the
handshake has seen the reset. A write that had already reached the core
before the reset may still have taken effect, because every register write
is idempotent. After a core reset the core answers no access before the
ninth ``pclk`` edge after ``rst_n`` rises, so an access to a core register
there takes a few ``pclk`` cycles longer.

2.2 APB reset alone
-------------------

While ``presetn`` is low, and for two ``pclk`` edges after it rises,
``pready`` and ``pslverr`` are low and no transfer is accepted. A transfer
whose setup phase falls in that time is taken from its access phase once the
reset has ended, so the master is never left waiting. The core and its
registers keep running and keep their values. An APB access that is in
progress when ``presetn`` falls is abandoned. Its write takes effect at most
once, because the core can still take it in the two ``clk`` edges after
``presetn`` falls.

3 Ports
=======

Every port below is synchronous to ``clk`` unless noted. A transfer takes
place on a rising edge of ``clk`` where both ``valid`` and ``ready`` are high.
A ``valid`` that has been raised stays high, with its data held, until the
transfer. Every ``ready`` output of the block comes straight from a register.

.. table:: Ports

   ==================== ===== ===== ==============================================
   Port                 Dir   Width Function
   ==================== ===== ===== ==============================================
   smp_valid            in    1     sample valid (no ready: the stream never waits)
   smp_data             in    32    sample, I in 15:0 and Q in 31:16, two's complement
   desc_valid           in    1     descriptor word write request
   desc_ready           out   1     descriptor port can take a word
   desc_addr            in    8     slot in 7:2, word in 1:0
   desc_data            in    64    descriptor word
   det_req_valid        in    1     detector read request
   det_req_ready        out   1     detector port can take a request
   det_req_addr         in    13    low 13 bits of the absolute word address
   det_rsp_valid        out   1     detector response valid
   det_rsp_ready        in    1     detector takes the response
   det_rsp_data         out   64    word read, or zero on a miss
   det_rsp_miss         out   1     the word was not live
   det_head             out   13    low 13 bits of the head H
   done_valid           out   1     burst-done record, one cycle per record
   done_slot            out   6     slot of the finished burst
   done_flags           out   1     a word was skipped, or the descriptor was invalid
   psel, penable        in    1     APB, on pclk
   pwrite               in    1     APB, on pclk
   paddr                in    12    APB byte address, on pclk
   pwdata               in    32    APB, on pclk
   prdata               out   32    APB, on pclk
   pready, pslverr      out   1     APB, on pclk
   scan_en              in    1     scan shift enable
   test_mode            in    1     test mode: reset synchronizers bypassed
   scan_in              in    8     scan chain inputs
   scan_out             out   8     scan chain outputs
   ==================== ===== ===== ==============================================

In functional use ``scan_en`` and ``test_mode`` are low and ``scan_in`` is
ignored.

4 Sample Writer
===============

4.1 Pairing and the head
------------------------

A sample is taken on every edge where ``smp_valid`` is high, the core is out
of reset and ``CTRL.WRITER_EN`` is 1. Samples are packed in pairs into
64-bit words, the earlier sample in bits 31:0. The word is written to the
window at the absolute word address ``H``, and ``H`` then counts up by one.

``H`` is 31 bits wide and wraps modulo 2^31. The fill count ``F`` counts
the words written since the last core reset or head load and stops at 4,096.
Both are readable (``HEAD`` and ``FILL``) and ``det_head`` shows ``H[12:0]``.
Writing ``HEAD`` sets ``H`` and clears ``F``, which is how the block is
aligned with the gateway's sample count. The first sample taken after
``WRITER_EN`` is set goes to the low half of word ``H``, so ``smp_valid``
must be low from the start of that ``CTRL`` write until it completes. Sample ``s`` of the carrier (an
absolute 32-bit count) lies in word ``s[31:1]``, in bits 31:0 when ``s[0]``
is 0 and in bits 63:32 when it is 1.

Clearing ``CTRL.WRITER_EN`` drops a first sample that still waits for its
partner. Words already paired are still written.

4.2 Rate
--------

The nominal rate is 3.84 MS/s, one sample every 31.25 cycles. The highest
rate that the block accepts is one sample in every three ``clk`` cycles
(40 MS/s). The writer stores words in a four-word FIFO and never waits more
than four cycles for a bank. A pair that arrives with the FIFO full is
dropped, ``H`` does not count it, and ``DROP_COUNT`` counts it.

5 Window and Liveness
=====================

The window holds the 4,096 most recent words (8,192 samples). Word ``A``
lives in bank ``A[2:0]`` at row ``A[11:3]``. Let ``d = (H - A) mod 2^31``.

A word is **live** when ``1 <= d <= min(4095, F)``.

The upper bound is 4,095 rather than 4,096 because the writer may write one
more word between the moment a request is judged and the moment it is
granted. The word at ``d = 4096``, whose row the next write replaces, is
therefore already treated as retired. ``F`` keeps the whole window live when
``H`` wraps, and keeps stale bank contents out after a reset or head load.

A word that is not live is never read or written by a lane. A lane skips it
and sets ``done_flags`` in the burst's record. A detector read of such a word
returns zero data with ``det_rsp_miss`` high. Liveness is judged when a
request enters the bank arbiter and again in every cycle that it waits, so
a request that waits while the writer retires its word is skipped.

6 Descriptors and Bursts
========================

6.1 Slots
---------

The descriptor memory holds 64 slots of four 64-bit words.

.. table:: Descriptor words

   ===== ======= ======= =========================================================
   Word  Bits    Field   Meaning
   ===== ======= ======= =========================================================
   0     31:0    START   absolute sample of the burst's first sample, modulo 2^32
   0     43:32   LENGTH  samples in the burst, 1 to 2,048
   0     47:44   DELAY   fractional delay in sixteenths of a sample, 0 to 15
   0     63:48   SEED    code generator seed
   1     15:0    FREQ    NCO step per sample, signed, in 2^-16 cycles
   1     31:16   PHASE   NCO phase at the first sample, in 2^-16 cycles
   1     47:32   GAIN_I  complex gain, real part, signed
   1     63:48   GAIN_Q  complex gain, imaginary part, signed
   2     63:0    -       stored, no effect
   3     63:0    SYMBOL  32 QPSK symbols, symbol m in bits 2m+1:2m
   ===== ======= ======= =========================================================

A burst with LENGTH 0 or above 2,048 subtracts nothing, and its done record
has ``done_flags`` high.

6.2 Ownership
-------------

A slot is **free** or **owned by the block**. Writing word 3 of a free slot
arms it, and the slot is owned by the block from that write until its done
record appears on ``done_valid``. Writes to words 0 to 2 of a free slot are
stored and arm nothing.

The port holds one write. ``desc_ready`` is high when the holding register is
empty and the core is out of reset. A held write to a free slot is stored
within a few cycles. A held write to a slot owned by the block stays held,
with ``desc_ready`` low, until that slot's done record, and is then stored.
A write is therefore never mixed into a burst that is running or waiting to
run, and every later write waits behind it.

6.3 Dispatch
------------

While ``CTRL.DISPATCH_EN`` is 1, armed slots are given to free lanes. Slots
are taken in round-robin order of slot number, starting after the slot taken
last, and at slot 0 after a core reset. Clearing ``DISPATCH_EN`` lets running bursts finish and starts no new
one. Armed slots then stay armed.

6.4 Subtraction
---------------

A burst's replica sample ``n`` (``0 <= n < LENGTH``) is subtracted from
window sample ``START + n``, saturating each 16-bit component (section 4 of
the specification gives the replica). Where bursts overlap on one word, the
order of their subtractions is free. The result is the same in any order
unless an intermediate value saturates.

6.5 Done records
----------------

When every word of a burst has been written back or skipped, the block sends
one done record: ``done_valid`` high for one cycle with ``done_slot`` and
``done_flags``. At most one record is sent per cycle. A detector read
accepted after a record has been sent sees every subtraction of that burst.
``done_flags`` is high when at least one word was skipped or the descriptor
was invalid.

7 Detector Port
===============

A request names the word by the low 13 bits of its absolute address. The word
meant is the most recent one with those low bits, so ``d`` of section 5 is
``(H[12:0] - det_req_addr) mod 8192``. Responses come back in request order
with the word's data, or zero data and ``det_rsp_miss`` high when the word is
not live. ``det_req_ready`` is high only while the response FIFO (eight
entries) has room for the request's response, so a stalled
``det_rsp_ready`` stops new requests after eight. Over time the port takes
at most one request in two ``clk`` cycles, and after an idle spell it can
take up to three in consecutive cycles. The time from a request to its
response is not fixed (six cycles on an idle bank).

A read of a word that has a lane's write-back pending waits for it and
returns the new value. A read of a word that the writer is about to retire
(``d = 4096``) or has not written (``d = 0``) is a miss.

Each bank gives the detector at least ``CTRL.DET_SHARE`` of every 16 grants
in which both the detector and a lane want it. With ``DET_SHARE`` at 0 the
detector is served only when no lane wants the bank. Only cycles in which a
detector read and a lane read can both be granted on the bank count. A
reserved write-back, the writer and a read held by a hazard are outside the
16.

8 Registers
===========

Registers are 32 bits wide at word-aligned byte addresses on APB. An access to
an unmapped or unaligned address completes with ``pslverr`` high, reads zero
and has no effect. Writes to read-only registers are ignored without an
error. Core registers are reached through a handshake, so an access takes a
few ``pclk`` cycles with ``pready`` low. ``ID`` and ``STATUS.CORE_RESET``
are on the APB side. An access that the APB side answers alone (``ID``,
errors, and every access while the core is in reset) ends one ``pclk`` cycle
after its access phase begins.

.. table:: Register map

   ====== ============ ==== ============ =================================================================
   Offset Name         Type Reset        Fields
   ====== ============ ==== ============ =================================================================
   0x000  ID           RO   0x5349_4301  block identifier and version
   0x004  CTRL         RW   0x0000_0000  0 WRITER_EN, 1 DISPATCH_EN, 7:4 DET_SHARE
   0x008  STATUS       RO   see fields   0 CORE_RESET, 1 WRITER_IDLE, 15:8 LANE_BUSY
   0x00C  HEAD         RW   0x0000_0000  30:0 head H
   0x010  FILL         RO   0x0000_0000  12:0 fill count F
   0x014  ARMED_LO     RO   0x0000_0000  slots 31:0 owned by the block
   0x018  ARMED_HI     RO   0x0000_0000  slots 63:32 owned by the block
   0x01C  DONE_COUNT   RO   0x0000_0000  done records sent, modulo 2^32
   0x020  SKIP_COUNT   RO   0x0000_0000  words skipped by lanes, modulo 2^32 (an invalid burst adds none)
   0x024  DROP_COUNT   RO   0x0000_0000  sample pairs dropped, modulo 2^32
   0x028  CONFIG       RO   LANES        7:0 number of replica lanes
   ====== ============ ==== ============ =================================================================

Bits not listed read 0, and writes to them are ignored.

``STATUS.CORE_RESET`` is 1 while the core is in reset, as seen from
``pclk``. ``WRITER_IDLE`` is 1 when the FIFO and the pairing register are
empty. ``LANE_BUSY`` has one bit per lane, high while the lane owns a burst.
While the core is in reset, ``STATUS`` reads 0x0000_0001.

A write to ``HEAD`` is taken only while ``CTRL.WRITER_EN`` is 0 and
``WRITER_IDLE`` is 1. Otherwise it completes with ``pslverr`` high and has
no effect. A head load also clears ``F``, so no word is live until written
again.

9 Requests That Meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. table:: Outcomes of meeting requests

   ================================================ ====================================================================================
   Case                                             Outcome
   ================================================ ====================================================================================
   two or more lanes on one word                    every subtraction lands; the order is free
   writer and a pending lane write-back, same row   the writer waits until the write-back has landed
   writer and a lane request judged at d = 4095     the writer goes first; the lane's word is then skipped
   detector and a pending write-back, same word     the detector read waits and returns the new value
   detector at the head (d = 0) or d >= 4096        miss, zero data
   detector and lanes on one bank                   DET_SHARE of 16 grants go to the detector
   descriptor write to an armed or running slot     held, desc_ready low, until the slot's done record
   descriptor write while the slot is dispatched    held, as for an armed slot
   descriptor write arming while DISPATCH_EN is 0   stored and armed; runs once DISPATCH_EN is set
   APB access while the core is in reset            pslverr, no effect (ID and STATUS excepted)
   APB access cut by a core reset                   pslverr, or a normal end if the core answered first; a write may have taken effect
   APB access cut by presetn                        abandoned; a write takes effect at most once
   HEAD write while the writer is enabled or busy   pslverr, no effect
   ================================================ ====================================================================================

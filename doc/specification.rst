.. ===========================================================================
.. specification.rst : Batangas-SIC design specification
.. ===========================================================================

==============================
Batangas-SIC Specification
==============================

1 Design
========

Batangas-SIC holds the received sample window of one carrier of an E-SSA
gateway demodulator and subtracts regenerated burst replicas from it. It is
built in IHP SG13G2 with a 120 MHz core clock and nine single-port SRAMs.
The top module and the sign-off level are both named ``batangas_sic``, and
the block is implemented as one flat level. Its ports and registers are given
in the Batangas-SIC Interface.

Samples from the channelizer are packed in pairs and written into a circular
window of eight 512x64 banks. A re-encoder loads burst descriptors into a
256x64 descriptor memory. Replica lanes each regenerate one replica sample
per cycle from a descriptor and subtract it from the stored window by
read-modify-write. A bank arbiter and crossbar serve the lanes, the writer
and the detector's read port.

2 Units
=======

The block contains the units below. ``LANES`` is the number of replica lanes.

.. table:: Units

   ============================ ======= ==================================================
   Unit                         Count   Module
   ============================ ======= ==================================================
   Sample writer                1       sic_writer
   Window bank and port band    8       sic_bank_ram (512x64 SRAM wrapper), in sic_arbiter
   Bank arbiter and crossbar    1       sic_arbiter
   Replica lane                 LANES   sic_lane and its stages
   Descriptor store             1       sic_desc_store, sic_desc_ram (256x64 SRAM wrapper)
   Detector port                1       sic_det_port
   Burst-done queue             1       sic_done_queue
   Register file                1       sic_regs (APB side) and sic_csr (core side)
   Clock and reset              -       sic_clock_gate, sic_sync, sic_reset_sync
   ============================ ======= ==================================================

3 Window
========

A sample is 32 bits, I in 15:0 and Q in 31:16. A word holds two samples, the
earlier one in bits 31:0. The head ``H`` is a 31-bit absolute word count,
one bit narrower than the 32-bit START field, so that the word address of a
sample is its count shifted right by one and all word arithmetic is modulo
2^31. The fill count ``F`` counts the words written since core reset or a
head load and saturates at 4,096. Word ``A`` lives in bank ``A[2:0]`` at row
``A[11:3]``, and is live when ``1 <= (H - A) mod 2^31 <= min(4095, F)``.

The first form of this rule made a word live when
``1 <= H - A <= min(4096, H)``, with a head as wide as the START field and
no fill count. That form stopped cancellation for half of the head's range
once the START field wrapped, declared the window empty after the head
wrapped, and accepted the next word to be written. The form above
has none of these faults (design review, findings R2-1 to R2-3).

4 Replica Arithmetic
====================

This section is bit-exact. The Python model (``model/``) and the RTL follow
it, and share the tables of ``model/sic_tables.py``.

4.1 Chips
---------

A burst of ``L`` samples has ``K = (L + 1) >> 1`` chips, two samples per
chip. Chip ``k`` (``0 <= k < K``) has the complex value

``a[k] = c[k] * (sI[k >> 5] + j sQ[k >> 5])``

where symbol ``m`` has ``sI[m] = 1 - 2 SYMBOL[2m]`` and
``sQ[m] = 1 - 2 SYMBOL[2m+1]``. Chips outside ``0 <= k < K`` are zero.

The code ``c[k]`` is ``+1`` when bit 0 of the generator state is 0 and ``-1``
when it is 1. The state starts at SEED for chip 0 and steps once per chip:
``state' = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]}``.
A SEED of zero gives every chip ``+1``.

4.2 Interpolation
-----------------

Replica sample ``n`` lies at ``P = 16 n - DELAY`` thirty-seconds of a chip.
With ``m = P >> 5`` (arithmetic, so rounding down) and ``phi = P & 31``,

``rI[n] = sum over i = 0..7 of Re(a[m + 4 - i]) * h[phi][i]``

and ``rQ[n]`` likewise with ``Im``. The table ``h`` has 32 phases of eight
12-bit signed taps, root-raised-cosine with a roll-off of 0.22, scaled so
that ``|rI|`` and ``|rQ|`` never exceed 2,047. One phase per delay code means
that no delay is rounded.

4.3 NCO and gain
----------------

The phase of sample ``n`` is ``p[n] = (PHASE + n FREQ) mod 2^16``, and
``cs = COS[p[n][15:8]]``, ``sn = SIN[p[n][15:8]]``, 12-bit signed tables of
256 entries with an amplitude of 2,047. The rotated sample is

``yI = (rI cs - rQ sn) >>> 11`` and ``yQ = (rI sn + rQ cs) >>> 11``

and the replica is

``eI = (yI GAIN_I - yQ GAIN_Q) >>> 12`` and
``eQ = (yI GAIN_Q + yQ GAIN_I) >>> 12``,

where ``>>>`` is an arithmetic shift (rounding down). The rotation keeps
``|yI|`` and ``|yQ|`` well inside 13 bits, so the replica always fits in 16
bits (the model's unit tests search the bound) and needs no saturation.
``sat16`` below limits to -32,768 and 32,767.

4.4 Subtraction
---------------

Sample ``s = START + n`` (modulo 2^32) lies in word ``s[31:1]``, low half for
``s[0] = 0``. Each component becomes ``sat16(old - e)``. The other half of a
word that the burst covers only in part is subtracted by zero, and is left
unchanged.

5 Unit Interfaces
=================

Every signal in this section is synchronous to ``clk`` and every output
named "registered" comes straight from a flip-flop.

5.1 Writer to arbiter
---------------------

.. table:: Writer and arbiter

   ================ ======= ===== =============================================================
   Signal           From    Width Meaning
   ================ ======= ===== =============================================================
   head             writer  31    ``H``, registered
   fill             writer  13    ``F``, registered
   wr_valid         writer  1     the FIFO has a word for word address ``head``, registered
   wr_data          writer  64    that word, registered
   wr_grant         arbiter 1     the word is written in this cycle; head counts up at the edge
   head_load        csr     1     HEAD register write, one cycle
   head_load_value  csr     31    the new head
   ================ ======= ===== =============================================================

The SRAM latches the writer's word at the end of the cycle in which
``wr_grant`` is high. ``head`` and ``fill`` count up on that same edge. The
arbiter keeps its own copies of ``head`` and ``fill``, which follow the same
grant and head load, so that the liveness compare of every S0 register sits
beside it rather than across the die at the writer. An assertion holds the
copies equal to the writer's registers in every cycle. The writer is not
granted in the cycle after a head load.

5.2 Lane to arbiter
-------------------

.. table:: Lane and arbiter, one set per lane

   ================ ======= ===== ======================================================
   Signal           From    Width Meaning
   ================ ======= ===== ======================================================
   req_valid        lane    1     request for word ``req_addr``, registered
   req_addr         lane    31    absolute word address, registered
   req_ready        arbiter 1     the request is taken at this edge if valid, registered
   rd_valid         arbiter 1     outcome of the oldest request, registered
   rd_skip          arbiter 1     the word was not live; no write-back follows
   rd_data          arbiter 64    the word read (S3 register)
   wr_data          lane    64    write-back word, registered, one cycle after rd_valid
   ================ ======= ===== ======================================================

Outcomes come back in request order, exactly three cycles after the cycle in
which the request was granted (S1) or found not live. In the cycle after
``rd_valid`` with ``rd_skip`` low, the lane's ``wr_data`` register holds the
stored word less the replica pair (S4), and the arbiter writes it to the bank
in that cycle (S5).

5.3 Detector port to arbiter
----------------------------

.. table:: Detector port and arbiter

   ================ ======= ===== ======================================================
   Signal           From    Width Meaning
   ================ ======= ===== ======================================================
   det_valid        port    1     read request, registered
   det_addr         port    13    low 13 bits of the word address, registered
   det_ready        arbiter 1     the request is taken at this edge if valid, registered
   det_rd_valid     arbiter 1     outcome of the oldest request, registered
   det_rd_miss      arbiter 1     the word was not live; data is zero
   det_rd_data      arbiter 64    the word read
   det_share        csr     4     CTRL.DET_SHARE
   ================ ======= ===== ======================================================

The port raises ``det_valid`` only when its response FIFO has room for the
outcome.

5.4 Dispatcher to lane and lane to done queue
---------------------------------------------

.. table:: Dispatcher, lane and done queue, one set per lane

   ================ ========== ===== ===============================================
   Signal           From       Width Meaning
   ================ ========== ===== ===============================================
   start            dispatcher 1     a burst for this lane, registered, held until busy
   start_slot       dispatcher 6     its slot
   start_desc       dispatcher 192   words 0, 1 and 3 of the slot, registered
   busy             lane       1     the lane owns a burst, registered
   done_valid       lane       1     done record, registered, held until taken
   done_flags       lane       1     a word was skipped or the descriptor invalid
   done_slot        lane       6     slot of the finished burst
   done_ready       done queue 1     the record is taken at this edge, registered
   skip_count       lane       1     a word was skipped in this cycle
   ================ ========== ===== ===============================================

A lane raises ``busy`` on the edge where it takes ``start`` and lowers it on
the edge where its done record is taken. The done queue sends at most one
record per cycle, lanes in round-robin order, and frees the slot in the same
cycle as ``done_valid``.

5.5 Clock gating
----------------

Each unit has one clock gate (``sic_clock_gate``, an sg13g2_slgcp_1 with its
test enable on ``scan_en``). Every gate enable is an OR of registered
signals, so that it settles early in the cycle. The writer, descriptor-store
and detector-port gates also take ``smp_valid``, ``desc_valid`` and
``det_req_valid`` straight from their ports, within each port's input
budget.

.. table:: Unit clock gates

   ================ ============================================================
   Gate             Enable
   ================ ============================================================
   each lane        the lane's busy, or a start for it
   each bank        an access to the bank in this or a later stage of S0 to S5
   arbiter          any request, grant or outcome in flight, a writer word, or a head load
   writer           smp_valid, a pair pending, a word in the FIFO, or a head load
   descriptor store a held write, an armed slot, or a descriptor being read
   detector port    a request, an outstanding read, or a response in the FIFO
   ================ ============================================================

6 Bank Access
=============

Every access takes one cycle of one bank. A lane's read-modify-write takes
six cycles from the bank request to the write-back.

.. table:: Read-modify-write stages

   ===== ============================ ==================================================
   Stage Placed in                    Work
   ===== ============================ ==================================================
   S0    beside the arbiter           request register with the word address and liveness
   S1    arbiter, bank port band      hazard check, grant, address mux; SRAM latches the address
   S2    bank port band               SRAM read; DOUT straight into a register at the pins
   S3    crossbar                     read-return mux into the lane's read register
   S4    lane                         subtraction of the replica pair into the write register
   S5    bank port band               the SRAM latches the write
   ===== ============================ ==================================================

The arbiter follows these rules on every bank in every cycle.

1. Priority is the reserved write-back first, then the writer, then the
   detector within its share, then the lanes in round robin, then the
   detector beyond its share.
2. A read granted in slot ``t`` reserves slot ``t + 4`` for its write-back.
   No other access is granted in a reserved slot.
3. Each bank keeps a hazard table with the rows of the reads granted in its
   last four slots. A lane read, a detector read or a writer write to a row
   in the table waits.
4. While the writer waits on a bank, no new read is granted there. Its wait
   is then at most four cycles.
5. Bank DIN is the reserved write-back's data when the slot is reserved and
   the writer's data otherwise. Only the row address and the strobes depend
   on the grant.
6. The detector issues a read only when its response FIFO has room.
7. Liveness (section 3) is registered with the request at S0, renewed in
   every cycle that the request waits, and judged against the head and fill
   of that cycle with the upper bound of 4,095.

7 Clocks, Resets and Modes
==========================

.. table:: Modes

   ======= ========= ======= ========== ==========================
   Mode    test_mode scan_en clk period pclk period
   ======= ========= ======= ========== ==========================
   func    0         0       8.333 ns   20 ns, asynchronous to clk
   shift   1         1       40 ns      40 ns
   capture 1         free    40 ns      40 ns
   ======= ========= ======= ========== ==========================

Uncertainty is 250 ps for setup and 50 ps for hold on both clocks in every
mode, with 5% OCV. The 133 MHz grade (section 13) runs ``clk`` at 7.5 ns in
func mode.

Each of the three reset synchronizers has a test bypass, a multiplexer on
``test_mode`` between the raw reset and the synchronized one. Synthesis
builds one of them (the core reset's copy on ``pclk``) of an AND-OR-invert
gate and an inverter and warns that it may pulse if its select and one
input change together (MAP-008). That never happens in use, so the bypass
is closed by this rule and not by a kit cell. ``test_mode`` is static in
every mode (low in func, high in shift and capture), and it may change only
while ``rst_n`` and ``presetn`` are both held low. The reset clears both
stages of every synchronizer, so both inputs of each bypass are then low,
and an AND-OR structure with both inputs low holds its output low whatever
its select does. The chip must assert both resets at least one ``pclk``
period before ``test_mode`` changes and keep them asserted for at least one
``pclk`` period after it.

Each scan output is the last flip-flop of its chain AND ``test_mode``. In
func mode every scan output is therefore 0, as the RTL drives it, and in
shift and capture (``test_mode`` high) it shows the chain's last bit. Release
1.2 built the gates from spare cells in the metal layers alone (section
8.5), so the scan stitch is unchanged and the RTL ties ``scan_out`` low. A
build of all layers would gate the scan outputs in the stitch instead.

APB accesses to core registers cross to ``clk`` by a four-phase handshake.
The APB side holds address, write data and direction in registers and raises
a request level, which a two-stage synchronizer brings to ``clk``. The core
side performs the access, holds the read data and error in registers and
raises an acknowledge level, which a synchronizer brings back.

Each reset clears the handshake's levels and control on its own side, and
none of the held data. ``presetn`` clears the request level, the pending
transfer and the response registers, but not the held address, write data
and direction, because the core can still take them in the two ``clk``
edges after the request falls. ``rst_n`` clears the acknowledge level and
the core's registers, but not the held read data and error, because the
APB side can still take them until it sees the core reset.

The core reset reaches ``pclk`` through a reset synchronizer, which asserts
at once with ``rst_n`` and releases on the second ``pclk`` edge after it
rises, so it holds even a reset that no ``pclk`` edge finds low. It gives
the answer to a transfer whose setup phase falls in the reset, and of the
handshake's registers only the ``pready`` register samples it. A second
two-stage synchronizer of its output, without a reset of its own, gives the
view on which the handshake decides, so that every register of the handshake
takes the same view at each ``pclk`` edge. The error and data of an answer
given at once are loaded at every setup phase whatever the reset, and
``pslverr`` is that error gated by ``pready``.

While the view shows the reset, the handshake launches no request, abandons
a raised request and refuses a pending transfer, both with ``pslverr``, and
holds its four-cycle settle count of the acknowledge at zero. The view lags
the reset synchronizer by two edges, so at the first edge after a transfer
is taken it can still show a reset that ended before the transfer began. The
transfer waits at that edge and is refused only from the next one on.

The view also goes to the core, through a synchronizer on ``clk``. After its
reset the core serves no request until it has seen the view rise and fall
and then the request low. By then the APB side has answered, with
``pslverr`` or with the core's answer from before the reset, every transfer
that it had raised before it saw the reset, so the core never performs one
after the reset, and it loads its held read data and error only for a
request that follows. The core is armed within three ``clk`` edges of the
view's fall, and the settle count keeps the next request back for four
``pclk`` cycles, so at the rated clocks the request never reaches a core
that is not yet armed. With ``test_mode`` high the reset synchronizers are
bypassed, and the handshake then sees only a core reset that a ``pclk``
edge finds low.

The descriptor SRAM is not reset. Its address, and the select between the
held write's address and the dispatcher's, come from registers without a
reset, so a core reset that falls just before a ``clk`` edge can only stop
an access there and never moves a write to another word. The bank SRAMs'
inputs are cleared by the core reset, and a bank word written at the edge
where it falls can take any value. No bank word is live after a core reset
(Batangas-SIC Interface, section 2.1).

8 Floorplan
===========

8.1 Outline
-----------

The outline follows from the synthesized area. Utilization is the
standard-cell area of the scan netlist plus the macro area, over the core
area, and it is 50%. The die is 1.6 times as wide as it is tall, with core
margins of 20.16 um (42 sites) east and west and 18.90 um (five rows) north
and south. The floorplan script derives every figure below from the netlist
that it reads, and prints them.

.. table:: Outline from the placement run of record (runs, run 03)

   ================================= ===============
   Quantity                          Value
   ================================= ===============
   Standard cells, synthesized       0.984 mm2
   Scan swap (8,738 flip-flops)      0.127 mm2
   Macros (8 banks, 1 store)         1.294 mm2
   Core area at 50%                  4.810 mm2
   Die                               2,824.80 x 1,765.26 um
   East strip (5% of the width)      141.24 um
   Narrowed core east edge           2,663.40 um
   Centre between the bank columns   954.24 um
   ================================= ===============

8.2 Macros
----------

The banks stand in two columns of four. In each column two pairs face each
other across a 140 um channel, one bank at R0 with its pins down and one at
MX with its pins up, and the channel holds both banks' port bands: the DOUT
registers, the address and strobe drivers and the DIN mux. Each bank's DOUT
registers are kept in a placement region in front of its pins. The west
column sits against the west core edge. The east column ends one 40 um halo
short of the narrowed core edge, so that no macro moves between revisions.
The descriptor store lies in the north band over the centre with its pins
facing down to the dispatcher. A channel carries about 350 signals (two
banks of 64 DOUT, 64 DIN, nine address bits and three strobes, plus the
lanes' read and write words passing through), which at the IHP Metal3 and
Metal5 pitches needs about 140 um.

8.3 Pins
--------

Pins are placed by interface: ``smp_`` and the APB port on the west edge,
``desc_`` on the north edge, ``done_``, ``clk``, ``rst_n`` and the test
ports on the south edge (scan in its west half, the clock at the centre), and
``det_`` on the east edge in the fixed order of the interface's port table.
Pins on the west, north and south edges lie clear of the east strip, so they
keep their exact places in the narrowed revision. East pins move with the
edge and keep their order.

8.4 Narrowed revision
---------------------

The narrowed revision has a die of at most 0.95 times the width and the
same height, the same macro places, the same west, north and south pins and
the east pins in the same order and at the same heights on the new edge. It
starts from the base's scan-stitched netlist, with buffering and sizing as
its only changes. With the base's core margins and the core on whole sites
the die is 2,683.20 um wide, 141.60 um (5.01%) less than the base, and the
core's east edge lies at 2,663.04 um, just west of the 2,663.40 um of
section 8.1. The east column's halo is clipped by 0.32 um to that edge.
The narrowed layout stands at 55.8% utilization (runs, run 31).

8.5 Spare cells
---------------

Spare cells let a later stepping take a small control fix in the metal
layers alone. Nine groups stand beside the units that such a fix would
touch, each at the centre of its unit's registers after the first global
placement: one for each lane, the arbiter with the crossbar, the writer, the
descriptor store, the detector port, and the register and status logic
(``u_regs``, ``u_csr`` and ``u_done``). The groups of the detector port and
of every other unit lie west of 2,560 um, clear of the narrowed revision's
strip. Each group holds the same mix, laid out in eight rows nearest its
centre with three free sites between cells.

.. table:: Spare cells of one group

   ============ ================= ===== ===================================
   Kind         Cell              Count Inputs tied low
   ============ ================= ===== ===================================
   inv          sg13g2_inv_2      16    A
   nand2        sg13g2_nand2_1    16    A, B
   nor2         sg13g2_nor2_1     16    A, B
   buf          sg13g2_buf_2      12    A
   mux2         sg13g2_mux2_1     12    A0, A1, S
   dff          sg13g2_dfrbpq_1   12    D, CLK, RESET_B
   tie          sg13g2_tielo      21    none, eight loads at most
   ============ ================= ===== ===================================

The nine groups hold 756 spare cells and 189 tie cells, about 1% of the
placed cells. A cell is named ``spare_GROUP_KIND_N`` (``spare_lane2_mux2_5``)
and its tie net ``spare_GROUP_tie_net_N``. Every input is tied low through
a tie cell of its own group, outputs are left open, and no spare is in a
scan chain. The cells are fixed and marked don't-touch before the narrowed
revision starts, so both revisions hold them by the same names at the same
places. The spare flip-flops' clock and reset pins are tied low like their
data pins, so they load no clock tree, draw no clock power and hold a known
0. A fix that uses one connects its clock pin to the nearest leaf net of
the right clock, its reset pin to that domain's synchronized reset and its
data pin to the new logic, and then retimes the block.

The scan output fix takes 17 spare cells of the group nearest the scan
output pins for the scan output gates (section 7), the same cells by name
in both revisions. In releases 1.6 and 1.7 that is the ``lane3`` group (in
release 1.5 ``writer``, in releases 1.2 to 1.4 ``lane1``): for each chain a NAND2 of the chain's end and
``test_mode`` and an inverter that drives the port's output buffer, and one
buffer that takes ``test_mode`` from the nearest net of its buffer tree and
drives the eight NAND2 inputs (a fanout of 8, the kit's limit). The fix
script (``eco/scan_out``) picks the NAND2 cells nearest the pins and the
inverters and buffer nearest those, takes them off their tie nets and wires
them in the metal layers alone.

.. table:: Spare cells used by release 1.7 and left

   ============ ========================================================== ===================================
   Group        Used                                                       Left
   ============ ========================================================== ===================================
   lane3        nand2 0, 2, 4, 6, 8, 10, 12, 13; inv 0, 2, 4, 6, 8, 10,    inv 8, nand2 8, nor2 16, buf 11,
                12, 13; buf 0                                              mux2 12, dff 12
   other eight  none                                                       84 each
   ============ ========================================================== ===================================

739 of the 756 spare cells are left. Chain ``n`` takes NAND2 and inverter
in this order of ``n`` from 0 to 7: 10, 6, 2, 0, 4, 8, 12, 13.

8.6 Fill
--------

The handed-off GDS of every build is filled. Metal fill on Metal1 to
TopMetal1 is placed on the routed database, so it stands in the database,
the DEF and the GDS alike. Activ fill is added to the GDS alone, where no
cell stands (core margins and macro halos), because the cells leave the
global Activ density below the kit's 35%. TopMetal2 belongs to the chip and
holds no shape of the block, fill included, so the kit's global TopMetal2
density rule (TM2.c, at least 25%) can only be met by the chip's own fill
over the block.

The release configuration of each revision runs the kit's main rules on
the filled GDS, and its extra rules in every run but a release. The density
rules judge a filled chip, so they run in a configuration of their own, the
density configuration, on the same filled GDS and database with the same
limits, and ``make signoff`` runs it for all four builds after the release
runs. Every density rule but TM2.c passes there, and the integration notes
(section 2.4) give each layer's density with its run. TM2.c stays open in
the pending list as a fault of the sign-off command (``tool:``), since it
holds the block to a layer that is the chip's, and the own TopMetal2 check
shows that the block leaves that layer empty. The chip's own TopMetal2 fill
over the block must meet TM2.c.

The extracted parasitics and the sign-off timing leave the fill out. A run
that ties every fill shape to ``VSS`` and extracts again bounds what the
fill costs, since grounded fill couples more than floating fill. In func
mode in release 1.7 it takes 0.119 ns of setup slack at slow from the base
and 0.034 ns from the narrowed revision, which keep +0.357 and +0.391 ns,
and moves hold at fast by +0.010 and -0.003 ns, to +0.071 and +0.061 ns
(runs, runs 30 and 31, the flow's own timing). The narrowed revision's own
checks fail on negative slack in this run.

9 Size
======

The block was first planned at about 31,000 standard cells, and that size
does not hold. The full RTL synthesizes to 67,919 cells at four lanes and
82,356 at five (runs, run 01). A lane is about 12,000 cells, of which the
rotation and gain multipliers with their registered inputs and outputs, the
eight-pair replica FIFO, the interpolator and the NCO tables are most.
``LANES`` is 4, the count nearer the planned size, and the corrected planned
size is about 68,000 cells and 0.98 mm2 of standard cells before scan.

10 Budgets
==========

10.1 SRAM read path
-------------------

At the slow corner the 512x64 macro's clock to DOUT is about 6.9 ns with
the 5% late derate. Of the 8.083 ns left after uncertainty, the register's
setup (0.41 ns for sg13g2_sdfrbpq_1) leaves about 0.7 ns for the wire and
the unshared clock paths. DOUT therefore goes straight into a register at
the pins, and the placed run reads +0.68 ns on this path with ideal clocks.

10.2 Stage S1
-------------

S1 runs from the registered targets of S0 through the priority select to
the SRAM address pins. Liveness and the row hazards are judged a cycle
early from registered values, so S1 holds no compare. The address mux is
the only wide part that depends on the grant, about a dozen bits for each
bank, and the strobes do not pass through the priority select. The budget
is 8.083 ns less up to 0.6 ns of skew, less the address setup, which is
negative (-0.64 ns).

10.3 SRAM input hold
--------------------

At the slow corner A_ADDR needs 0.76 ns of hold and A_DIN 0.96 ns, and at
the fast corner 0.29 and 0.36 ns. The launching registers share only the
trunk with the SRAM clock pin, so about 0.9 ns of hold delay is needed on
each address and data bit. It is placed on the address and data branches in
the port band, where the negative setup pays for it, and never on the grant
or strobe nets, with a budget of about 700 delay cells for the 683 SRAM
input pins. The sign-off timing reports hold into every SRAM input beside
the S1 setup slack (design review DR-5).

10.4 Insertion delay
--------------------

The clock enters at the centre of the south edge and is buffered to a root
at the die centre. The longest route from the pin to a sink is half the die
height to the root, then half the width and half the height to a corner:
0.88 + 1.41 + 0.88 = 3.2 mm on the outline of section 8.1. A repeated trunk
at about 0.6 ns per millimetre at the slow corner, two gate levels and a
leaf driver come to about 2.4 to 2.7 ns, inside the 2.7 ns limit with little
margin, so core-side synchronizers and the writer's registers are kept away
from the die corners. The root drives two or three branch buffers, each of
which drives at most eight unit clock gates (design review DR-6). The
project's clock script measures the delay and skew per gate subtree.

10.5 Throughput
---------------

Three passes over 32 bursts of 2,048 samples make 196,608 lane cycles per
advance, or 49,152 on each of four lanes, against 64,000 cycles. The
workload run needs 50,908 cycles with the writer at 3.84 MS/s and the
detector reading, which is 97% lane efficiency.

10.6 Idle power
---------------

With samples stopped and no descriptors, every unit gate is closed and only
the clock root, the gates, the APB side, the core registers and the done
queue toggle. Idle power must be at most 15% of the standard-cell power at
full load.

11 Verification
===============

The bank protocol was model-checked in Murphi before the arbiter's RTL was
written (``models/``). The message model and the cycle model of stages S0 to
S5 pass, and four broken rules are each caught. The models settled the event
timing of section 6: ``H`` and ``F`` move on the edge that ends the writer's
grant cycle, a dead request leaves S1 in its first cycle without a bank slot
or a round-robin turn, a detector miss follows the read latency, and a head
load clears the liveness registered at its edge. They also showed that the
hazard table's oldest entry always falls in a reserved slot, so three
entries per bank are enough. The wait bounds found at model size are four
cycles for the writer and fifteen for a lane and the detector.

The bit-exact Python model generates the expected results of the directed
cases in ``tests/cases``. The self-checking testbench was written from the
interface and this specification. Its runs are listed below.

.. table:: Bench runs

   ============ ==================================================================
   Run          Content
   ============ ==================================================================
   workload     three passes over 32 bursts, writer at 3.84 MS/s, detector reading
   idle         samples stopped, no descriptors
   reset_core   core reset alone in mid-traffic, access on each port right after
   reset_apb    APB reset alone in mid-traffic, access right after
   hazard       all lanes on one word; bursts behind the moving head; detector on a
                word under a storm of read-modify-writes; a detector read moved one
                edge at a time past a lane's write-back of the same word
   window       window edges, retirement, head and START wraps, reset with old data;
                detector and lanes against the writer's grant edge; a write-back
                and the writer moved one edge at a time onto one bank row
   delay        all sixteen delay codes against the model
   detector     share 0 and 15 on each of the eight banks, response back-pressure
   descriptor   rewrites of armed and dispatching slots, invalid lengths, dispatch
                order
   maxrate      one sample in three cycles with all lanes running; one per cycle
                against lanes in step on each bank; the writer's wait bound of
                four cycles timed on every pair
   apb          register map, errors, head load rules, head load under running
                lanes, accesses in the first cycle of a core reset and on its
                first pclk edge
   saturate     subtractions that saturate
   ============ ==================================================================

12 RTL Freeze
=============

The RTL is frozen at commit 9dbbdf4. Both revisions of section 8 are built
from it, and the base layout of that RTL gave SIGNOFF PASS (runs, run 07).
Its scan netlist takes
1.111 mm2 of standard cells and the macros 1.294 mm2, which at 50%
utilization and 1.6 : 1 give the outline of section 8.1: a die of
2,824.80 x 1,765.26 um with core margins of 20.16 um east and west and
18.90 um north and south. The outline joins the sign-off limits at the
freeze as a goal on the die area of at most 4,987,000 um2. From here on an
RTL or constraint change needs a reason from a report, a review or a
failing test, named in its commit and in its run record.

13 Speed Grade of 133 MHz
=========================

The 133 MHz grade is the base revision built for a core clock of 7.5 ns at
the slow corner, from the frozen RTL, for a fourth cancellation pass: an
advance of 2,048 samples at 3.84 MS/s then holds 71,111 cycles. It is a
drop-in part for the chip, with the base revision's outline, ports, pins
and pin order, and every other target is that of the 120 MHz revisions.
The narrowed revision stays at 120 MHz.

.. table:: What the grade changes

   ======================== ==================================================================
   Item                     Grade
   ======================== ==================================================================
   Core clock               ``clk`` 7.5 ns in func mode; ``pclk`` 20 ns, shift and capture
                            40 ns, uncertainty and derates as in section 7
   Port budgets             the absolute budgets of section 7, so the block keeps 0.833 ns
                            less of each port path
   Synthesis and layout     a new synthesis at 7.5 ns, timing-driven placement, the
                            base's floorplan, grid, tree and repair in the base outline
   SRAM views               the kit's own Liberty of both SRAMs in the layout
   DOUT registers           each placed at its own pin, outside the macro's halo
   Designed skew            each bank's DOUT registers on leaves of their own, 0.16 to
                            0.19 ns after their SRAM's clock pin
   Scan outputs             each chain's end AND ``test_mode``, built in the stitch
   Spare cells and fill     as in sections 8.5 and 8.6
   ======================== ==================================================================

13.1 Read path
--------------

At 7.5 ns the 512x64 macro's clock to DOUT (about 6.79 ns with the late
derate at a register's load) and the register's setup leave no room for
wire. Each DOUT register therefore stands at its own pin, which the
placer does not do by itself, and after the tree the read path has
+0.11 ns with the SRAM clock pin and its DOUT registers balanced. The
flow's copies of the SRAM Liberty give the DOUT capacitance limit in
farads, so the grade's layout takes the kit's own views, and no buffer
stands between a DOUT pin and its register. Each bank's DOUT registers
then get a delay of 0.30 ns less the bank's read slack, at most 0.25 ns,
on leaves of their own (design review SG-1). The SRAM clock pin is not
moved, so the address and strobe paths into it keep their timing. S3, the
DOUT register to the lanes and the detector, pays for the delay.

13.2 Clock tree
---------------

The skew limit of 0.6 ns counts the designed skew, and the own clock
check gives the skew over every sink and without the DOUT leaves. The
tree is built as for the base (sections 5.5 and 10.4), with two
additions. The register-level clock gates, which drive their few
registers without a tree, are placed at the centre of their registers
before the tree, since the placer left one 800 um away with a clock slew
of 1 ns. The descriptor store's clock pin is brought to its DOUT registers
as in the base.

13.3 Stage S1 and input hold
----------------------------

S1 is judged at the SRAM address pins (design review SG-2). Its registers
share the tree with the SRAM clock pins, whose arrival the grade does not
change, and the repair after the tree buffers the address and data pins
for hold. The tree's repair step reports the setup at slow and the hold at
fast of every bank's input pins before and after it repairs.

13.4 Fill
---------

The extraction leaves the metal fill out. The grade's filled layout must
also meet setup at slow and hold at fast with the fill tied to ground at
7.5 ns (design review SG-3), which an own check of the grade runs.

14 Power-Recovered Base
=======================

The power-recovered base is the base revision laid out again for less
workload power, from the frozen RTL and the same 120 MHz constraints in
every mode. It is a drop-in part for the base in the chip's next stepping,
with the base revision's outline, ports, pins and pin order, and every
other target is that of the 120 MHz revisions. Its goal is the workload
power of the sign-off command's power check (the workload run, its advance
window, func mode, the typical corner) at most 97.9 mW, 10% below release
1.2's base (108.786 mW). It changes nothing in the narrowed revision or
the 133 MHz grade.

.. table:: What the recovered base changes

   ======================== ==================================================================
   Item                     Recovered base
   ======================== ==================================================================
   Clocks, modes, ports     as the base (section 7)
   Synthesis                the same RTL synthesized again with a clock gate on every register
                            enable that at least 32 bits share (607 inferred ``sg13g2_slgcp_1``
                            of at most eight registers each, 4,736 bits, in release 1.5), under the layout
                            constraints less the raw reset ports' exceptions
   Clock tree               built from the clock sources through every gate; the subtree
                            padding pads only the unit and bank gates and the register branch
   SRAM views               the kit's own Liberty of both SRAMs in the layout
   DOUT registers           each placed at its own pin, as in the 133 MHz grade
   Clock leaves             ``sg13g2_inv_2`` drives each leaf cluster, aimed at 180 ps at the
                            registers, and the levels above are built of cells up to size 8
   Clock nets               double spacing at the default width, above the leaves and on them
   Power recovery           after the tree's repair, above 0.5 ns of setup slack (it changed
                            no cell in run 23: the repair had sized 7,576 cells down)
   Scan outputs             each chain's end AND ``test_mode``, built in the stitch
   Spare cells and fill     as in sections 8.5 and 8.6, Metal3 fill as in the grade
   ======================== ==================================================================

14.1 Where the power goes
-------------------------

Of release 1.2's 108.8 mW, 47.5 mW are the registers', 44.2 mW of it
internal power on the clock pins of 8,738 scan flip-flops, 14.5 mW the
nine SRAMs', 18.7 mW the clock tree's, 20.7 mW the synthesized logic's and
7.4 mW that of the cells that the flow adds (run 22). About 63 mW is
beyond layout: the registers, the SRAMs and the registers' clock pin load
in the leaves. Synthesis for area gives the same netlist. The layout
means reached 5.2 mW (run 23), and the goal needs 10.9 mW. Clock gates that
synthesis infers on the register enables that the RTL already has, the
storage entries first, stop the clock pins of registers that hold, and
take the registers' power down by about 16 mW (run 25).

14.2 Clock tree
---------------

The leaves are the largest means. Each leaf cluster of up to eight
registers is driven by ``sg13g2_inv_2``, which halves the input
capacitance that the tree above drives; the levels above the leaves are
built of cells up to size 8 for the same reason; and the clock nets take double
spacing at the default width, which lowers their coupling capacitance.
The skew bound is the base's (sections 5.5 and 10.4), and the own clock
check measures insertion delay and skew at slow and fast as for the base.
With the inferred gates below the unit gates, a tree built net by net
below each gate, as the base's is, left each unit's own registers about
1 ns before those behind its inferred gates at slow, which the subtree
padding cannot mend (insertion delay 2.833 ns and skew 1.244 ns, run 25).
The tree builder therefore builds from the clock sources through every
gate and balances the branches behind the gates against the rest of the
tree, and the subtree padding pads only the unit and bank gates and the
register branch. The skew at slow is 0.539 ns within the 0.6 ns bound,
against the base's 0.390 ns, and hold at fast keeps +0.012 ns (run 28).

14.3 Fill
---------

The extraction leaves the metal fill out. The recovered base's filled
layout must meet setup at slow and hold at fast with the fill tied to
ground, and its own check prints each class's margin (design review
PR-2). Its layout keeps the DOUT move of the grade because without it one
endpoint missed setup by 0.022 ns with the fill grounded (run 23).

14.4 Result
-----------

The power goal is met: the recovered base draws 88.46 mW (run 28, after
the reset change of release 1.5; 88.01 mW in release 1.4, run 25). The
change that run 22 named in the RTL, clock gates on the storage entries,
was made by synthesis from the RTL's own write enables, so the RTL stays
the base's; the synthesized netlist is its own (56,661 cells against the
base's 68,058), and the RTL check proves it against the RTL as for the
base.

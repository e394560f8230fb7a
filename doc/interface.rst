Interface
=========

The muon overlap resolver takes up to eight candidates from each of four
sector links every bunch crossing, removes duplicates, looks up each
survivor's pT in its sector's table and sends the eight highest-pT muons of
the 32 downstream. A crossing arrives in two beats, one per core clock
cycle, so the block accepts one crossing every two cycles without stalls.
This page gives everything that is seen at the ports and registers of
``mor_top`` and of the sector partition ``mor_sector``. The testbench and the
reference model are written from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - core clock, 12.475 ns (80.16 MHz); links, partitions, SRAMs, results
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``cfg_clk``
     - in
     - register port clock, 50 ns (20 MHz) or slower, asynchronous to
       ``clk``; it may stop between accesses
   * - ``cfg_rst_n``
     - in
     - register port reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - scan test; bypasses the reset synchronizers and holds every SRAM chip
       select inactive (see Register port for accesses in test mode)
   * - ``scan_en``
     - in
     - scan shift enable; also forces every clock gate open
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - scan chains 0 to 10 in the ``clk`` domain, chain 11 in the
       ``cfg_clk`` domain; ``scan_out`` is driven low until the chains are stitched

In the mode ``shift`` both clock ports carry the 25 MHz scan clock in phase.

Each reset is released through a two-stage synchronizer of its own clock, so
the logic behind it leaves reset at the second or third rising edge after the
port rises. The link framing follows two register stages later. When
``rst_n`` rises at least 1 ns before a rising edge of ``clk``, counted as the
first, the link cycle sampled at the fourth rising edge is the first that the
core frames; a strobe in a link cycle sampled at an earlier edge is ignored,
so it starts no crossing and sets no framing error. When ``rst_n`` rises
less than 1 ns before an edge, the first framed link cycle is the one sampled
at the fourth or the fifth edge counted from that one. The minimum lengths are 4 ``clk`` cycles for ``rst_n`` and 4
``cfg_clk`` cycles for ``cfg_rst_n``. ``test_mode`` may change only while
``rst_n`` is low, and ``rst_n`` must have been low for at least two rising
edges of ``clk`` before the change and stay low for at least two after it.
The SRAM chip selects are held inactive by ``test_mode`` and by a copy of the
core reset that takes effect on a ``clk`` edge, so a scan load that leaves a
table write in the SRAM input registers cannot write a table when test mode
ends. With no ``clk`` edge between the fall of ``rst_n`` and the fall of
``test_mode``, that copy is not yet asserted and the next edge can write the
table.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves alone
   * - ``rst_n``
     - the partitions' pipelines and framing, the lookup and sort pipeline,
       the result port, CTRL (PAUSE set), STATUS (REJECTED and FRAME_ERROR
       clear, PAUSED set), THRESH (defaults), the
       core side of the register handshake, and the whole ``cfg_clk`` side of
       the handshake (request level, state, done synchronizer, ``cfg_ack``)
     - SRAM contents, the register port's held address and data
   * - ``cfg_rst_n``
     - the ``cfg_clk`` side of the handshake (request level, state, done
       synchronizer, ``cfg_ack``, ``cfg_rdata``)
     - everything in the ``clk`` domain, SRAM contents, the held address and
       data

While the core is in reset, link beats are ignored and the register port
gives no acknowledge. While the ``cfg_clk`` side is in reset, no request is
taken and no acknowledge is given.

Sector links
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``sl_first``
     - in
     - high on beat 0 of every crossing, common to all four links
   * - ``sl{k}_data[255:0]``
     - in
     - link k (k = 0 to 3), four candidates a beat; candidate j of the beat
       in bits ``64j+63:64j``
   * - ``sl{k}_valid``
     - in
     - link k's beat carries candidates
   * - ``sl{k}_crossing[11:0]``
     - in
     - link k's crossing number

Beat 0 carries slots 0 to 3 in word order and beat 1 slots 4 to 7. All link
inputs are sampled on the rising edge of ``clk``.

Candidate word
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 39:0
     - hits
     - hit bitmap, bit ``5*layer + tube`` for layers 0 to 7 and tubes 0 to 4
   * - 46:40
     - pt
     - coarse pT bin from the link
   * - 54:47
     - phi
     - unsigned, 0 to 255
   * - 59:55
     - eta
     -
   * - 62:60
     - quality
     - higher is better
   * - 63
     - charge
     -

Layers 2s and 2s+1 form station s (s = 0 to 3).

Framing
~~~~~~~

The core keeps a two-cycle frame that ``sl_first`` sets. In each cycle, after
the core has left reset:

.. list-table::
   :header-rows: 1

   * - Frame state
     - ``sl_first``
     - The cycle is
     - FRAME_ERROR
   * - not framed
     - 0
     - ignored
     -
   * - not framed
     - 1
     - beat 0; the core is framed from now on
     -
   * - expecting beat 0
     - 1
     - beat 0
     -
   * - expecting beat 0
     - 0
     - beat 0 (the frame is kept)
     - set
   * - expecting beat 1
     - 0
     - beat 1; the crossing is complete
     -
   * - expecting beat 1
     - 1
     - beat 0 of a new crossing; the crossing begun in the previous cycle is
       discarded and produces no result
     - set

A core reset clears the frame, so nothing is accepted before the first strobe
after it. A crossing is accepted when CTRL.PAUSE is clear in the cycle of its
beat 0. Pausing and resuming therefore take effect at the next beat 0, and an
accepted crossing completes with its beat 1 unless the framing discards it.

A slot is empty when it arrives on a beat whose ``sl{k}_valid`` is low, when
its hit bitmap is zero, or when its hits lie in fewer than MIN_STATIONS
stations. The link's crossing number is taken from beat 0 when that beat is
valid, otherwise from beat 1. A link is valid for a crossing when its
``sl{k}_valid`` is high on either beat. The links may carry different crossing
numbers; each is processed as part of the crossing it arrives in.

Resolver rules
--------------

For the non-empty slots a and b of one sector:

1. ``count(a)`` is the number of hits of a (0 to 40).
2. ``shared(a,b)`` is the number of hits in ``hits(a) & hits(b)``.
3. a and b are duplicates when ``shared(a,b) >= 1`` and
   ``16*shared(a,b) >= F*min(count(a), count(b))``, with F the value of
   THRESH.DUP_FRACTION (0 to 31). F above 16 never marks a duplicate, and
   F = 0 marks every pair that shares a hit.
4. a outranks b when ``quality(a) > quality(b)``, or the qualities are equal
   and ``pt(a) > pt(b)``, or both are equal and a has the lower slot number.
5. a survives when it is not empty and no surviving candidate that outranks
   it is its duplicate.
6. ``final(a) = hits(a) & ~OR{hits(b) : b survives and outranks a}``.
7. The station pattern of a survivor has bit s set when ``final(a)`` has a
   hit in layer 2s or 2s+1. A survivor keeps its place even when its pattern
   has fewer than MIN_STATIONS stations, or none.
8. The table index is ``{station_pattern[3:0], charge, pt[6:2]}``.

After the ECO, rule 4 reads as follows, and every other rule stays.

4. a outranks b when ``quality(a) > quality(b)``, or the qualities are equal
   and ``layers(a) > layers(b)``, or both are equal and ``phi(a) < phi(b)``,
   or all three are equal and a has the lower slot number. ``layers(a)`` is
   the number of layers L (0 to 7) with at least one hit in
   ``hits(a)[5L+4:5L]``, from 0 to 8, counted on the received bitmap.
   phi is compared as an unsigned number.

The one rank order serves rules 5 and 6, so the ECO also changes which of
two surviving candidates keeps a shared hit when they are not duplicates.
For example, with DUP_FRACTION 8, slot 0 has quality 5, pT 100 and hits at
bits 0, 10, 20 and 30 (four layers), and slot 1 has quality 5, pT 20 and
hits at bits 0, 5, 14, 15, 25 and 35 (six layers). They share one hit and
are not duplicates, so both survive. Before the ECO slot 0 keeps bit 0 and
both patterns are 1111. After it slot 1 keeps bit 0 and slot 0 has pattern
1110.

Release 1.1 changes rule 7 as follows, and every other rule of the rank
ECO stays. It is carried by the release 1.1 patches of the RTL and the
testbench; the layout of release 1.0 does not have it (see the plan,
section on release 1.1).

7. The station pattern of a survivor has bit s set when ``final(a)`` has a
   hit in layer 2s or 2s+1. A survivor whose pattern is 0000 gives no
   result. Its lane is zero and not valid, exactly as a lane without a
   survivor, so its table is not read and the sort does not see it. A
   survivor with one station or more keeps its place even when it has
   fewer than MIN_STATIONS stations.

Such a survivor still removes its duplicates of lower rank by rule 5 and
keeps its hits from lower survivors by rule 6. For example, with
DUP_FRACTION 16 and MIN_STATIONS 2, slot 0 has quality 6 and hits at bits
0, 10, 20 and 30, slot 1 has quality 5 and hits at bits 5, 15, 25 and 35,
and slot 2 has quality 4 and hits at bits 0, 10, 25 and 35. Slot 2 shares
two hits with each of the others, which is not enough for a duplicate at
F = 16, so all three survive. Slots 0 and 1 outrank slot 2 and hold all
of its hits between them, so slot 2 is left with no hit and pattern 0000. Before
release 1.1 it takes a result place with table index 0000 in its pattern
bits. From release 1.1 its lane is zero. The highest-ranked survivor of a
sector keeps every hit, so a sector with a survivor always gives at least
one valid lane to the lookup.

Empty slots never survive, never remove another slot and never take hits
from one.

Example (the station cut is applied before duplicate removal). With
DUP_FRACTION 8 and MIN_STATIONS 2, slot 0 has quality 6 and hits at bits 2
and 7 (layers 0 and 1, one station), and slot 1 has quality 4 and one hit in
each layer at bits 2, 7, 12, ..., 37. Slot 0 is empty because it has one
station, so slot 1 survives with station pattern 1111.

Results
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``res_data[127:0]``
     - out
     - four result words a beat; rank r in word ``r mod 4`` (bits
       ``32w+31:32w``), ranks 0 to 3 on beat 0 and 4 to 7 on beat 1
   * - ``res_first``
     - out
     - high on beat 0 of every accepted crossing's result
   * - ``res_valid``
     - out
     - high on both beats when any link was valid for the crossing
   * - ``res_crossing[11:0]``
     - out
     - crossing number of the lowest-numbered valid link, on both beats;
       zero when no link was valid

Every accepted crossing produces exactly two result beats, and a crossing
that the framing discards produces none. Beat 0 leaves 16
``clk`` cycles after the crossing's beat 0 was on the link ports, and beat 1
in the cycle after. Outside these beats all result ports are zero.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Source
   * - 31
     - valid
     - the rank holds a survivor
   * - 30:23
     - pt
     - the sector's table at the survivor's index
   * - 22:15
     - phi
     - candidate
   * - 14:10
     - eta
     - candidate
   * - 9:7
     - quality
     - candidate
   * - 6
     - charge
     - candidate
   * - 5:4
     - sector
     - link number
   * - 3:0
     - station pattern
     - rule 7

The eight ranks hold the eight highest survivors of all four sectors by
``{valid, pt}``, with ties going to the lower sector and then to the lower
slot. The words of ranks without a survivor are zero.

From release 2.1, a survivor whose table entry is zero gives no result: it
takes no rank, exactly as if it were not a survivor. Physics marks the
station-pattern and bend combinations that it rejects with a zero entry.
Because ranks are ordered by ``{valid, pt}``, such survivors always rank
below every survivor with a non-zero entry, so the survivors with non-zero
entries keep their ranks and the ranks that zero-entry survivors held
become zero words. ``res_valid``, ``res_first``, ``res_crossing``, the beats
and the latency do not change. Releases before 2.1 (1.0, its rank ECO, 1.1
and 2.0) give a zero-entry survivor a rank like any other, with valid set
and pt 0.

Example. Sector 0 has two survivors, at table entries 40 and 0, sector 2
has one at entry 0, and sectors 1 and 3 have none. Before release 2.1, rank
0 holds sector 0's muon with pT 40, ranks 1 and 2 hold the two muons with
pT 0 (sector 0, then sector 2), and ranks 3 to 7 are zero. From release
2.1, rank 0 holds the same muon and ranks 1 to 7 are zero. A crossing in
which every survivor reads a zero entry gives eight zero words, with
``res_valid`` high on both beats.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``cfg_req``
     - in
     - request, held high until ``cfg_ack``
   * - ``cfg_we``
     - in
     - write when high, read when low
   * - ``cfg_addr[15:0]``
     - in
     - word address
   * - ``cfg_wdata[31:0]``
     - in
     - write data
   * - ``cfg_ack``
     - out
     - high for one ``cfg_clk`` cycle when the access is done
   * - ``cfg_rdata[31:0]``
     - out
     - read data while ``cfg_ack`` is high, zero for a write and in every
       other cycle

All register port signals are sampled and driven on the rising edge of
``cfg_clk``. The master holds ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable
from the cycle in which it raises ``cfg_req`` until the cycle in which
``cfg_ack`` is high, and drops ``cfg_req`` after that edge unless it starts
another access. A request that is still high in the cycle after the
acknowledge is a new access. The port takes one access at a time, and it
may wait several ``cfg_clk`` cycles before it takes a new one, because the
handshake with the core must return to idle first. Each access crosses to
``clk`` and back through two-stage synchronizers, so it takes about six
``cfg_clk`` cycles. A TABLE access that is performed (PAUSED set), read or
write, takes three ``clk`` cycles more.

An access acts in the core in the ``clk`` cycle that begins at the third
rising edge of ``clk`` after the ``cfg_clk`` edge that takes the request (the
synchronizer can add one edge). This is the access's core cycle in the
tables below. A CTRL write changes PAUSE one ``clk`` edge after its core
cycle, before the acknowledge. A beat 0 on the link ports before the
``cfg_clk`` edge that takes a CTRL write sees the old PAUSE, and one after
its acknowledge sees the new one.

The port holds the address, write data and write enable in registers without
reset, loaded only when an access is taken, so a reset can change them only
between accesses.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - ro
     - 0x4D4F5201
   * - 0x0001
     - CTRL
     - rw
     - bit 0 PAUSE (reset 1); other bits read zero
   * - 0x0002
     - STATUS
     - ro; bits 1 and 2 write 1 to clear
     - bit 0 PAUSED, bit 1 REJECTED (sticky), bit 2 FRAME_ERROR (sticky)
   * - 0x0003
     - THRESH
     - read always, write while PAUSED
     - bits 4:0 DUP_FRACTION (reset 8), bits 10:8 MIN_STATIONS (reset 2)
   * - 0x1000 + 0x400*s + i
     - TABLE
     - rw while PAUSED
     - sector s (0 to 3), index i (0 to 1023); a write stores bits 7:0 in
       both copies; a read returns copy A in bits 7:0 and copy B in 15:8

Every other address reads zero and ignores writes, without setting
REJECTED. Writes to read-only registers and bits are ignored in the same
way. Reserved bits read zero.

PAUSED is set while PAUSE is set and no accepted crossing is left in the
pipeline. It rises no earlier than the cycle after the last accepted
crossing's beat 1 has left the result port, and within four ``clk`` cycles
of it. With no accepted crossing in the pipeline, it rises in the cycle
after PAUSE is set. It falls in the cycle after PAUSE is cleared.

A write to THRESH or TABLE and a TABLE read are performed only while PAUSED
is set. Otherwise the write is dropped, the read returns zero, REJECTED is
set, and the acknowledge is given as usual. A THRESH read returns the value
at any time. FRAME_ERROR is set by the core's framing, as given above, in
the ``clk`` cycle that begins at the edge that samples the link cycle with
the framing error.

While ``test_mode`` is high the port acknowledges every access as usual, but
no TABLE write is performed and a TABLE read returns data that does not
come from the table.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - TABLE or THRESH write while crossings run (PAUSED clear)
     - dropped, REJECTED set, acknowledged
   * - TABLE read while PAUSED is clear
     - returns zero, REJECTED set, acknowledged
   * - THRESH read while crossings run
     - returns the current value
   * - PAUSE set while a crossing is between its beats
     - the crossing completes; the next beat 0 after the write's acknowledge
       is not accepted
   * - PAUSE cleared
     - the next beat 0 after the write's acknowledge is accepted
   * - STATUS write with bit 2 set in the same core cycle as a framing
     error (REJECTED is set only by an access, so its clear cannot meet its
     event)
     - the bit stays set
   * - STATUS read in the same core cycle as an event that sets a bit
     - the read returns the bits as they were at the start of that cycle
   * - access in flight when ``rst_n`` falls
     - no acknowledge while the core is in reset; the port then takes the
       request again (``cfg_req`` is still held), performs it once more and
       gives exactly one acknowledge, with data read after the reset
   * - access in flight when ``cfg_rst_n`` falls
     - no acknowledge; a write may or may not have been performed, and is
       performed whole or not at all; a request held after the reset is
       taken anew
   * - TABLE write when ``rst_n`` falls
     - both copies hold either the old or the new value, the same in both
   * - ``sl_first`` on an expected beat 1, or missing on an expected beat 0
     - see Framing; FRAME_ERROR set
   * - links with different crossing numbers
     - processed together; ``res_crossing`` is that of the lowest valid link
   * - a valid link without survivors
     - ``res_valid`` high, all eight words zero if no sector has a survivor

Sector partition
----------------

``mor_sector`` holds one sector's resolver. It is placed four times in the
top. Every input is registered at its west edge and every output leaves
from a register at its east edge. It has no asynchronous reset: ``rst_n``
comes from the top's reset synchronizer, already aligned to ``clk``, and is
used as a synchronous reset. It is registered at the west edge with the
other inputs, so a beat on ``in_*`` in a cycle in which ``rst_n`` is low is
ignored. The outputs still change normally at the first rising edge of
``clk`` at which ``rst_n`` is low, and from the second such edge they are
zero and every crossing still in the partition is dropped.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low
   * - ``in_first``
     - in
     - ``sl_first``
   * - ``in_valid``
     - in
     - the link's ``sl{k}_valid``
   * - ``in_crossing[11:0]``
     - in
     - the link's crossing number
   * - ``in_data[255:0]``
     - in
     - the link's data
   * - ``in_enable``
     - in
     - crossings are accepted (PAUSE clear); sampled with beat 0
   * - ``thr_fraction[4:0]``
     - in
     - THRESH.DUP_FRACTION
   * - ``thr_min_stations[2:0]``
     - in
     - THRESH.MIN_STATIONS
   * - ``scan_en``, ``scan_in[3:0]``
     - in
     - scan
   * - ``out_first``
     - out
     - high on output beat 0 of every accepted crossing
   * - ``out_valid[3:0]``
     - out
     - lane j holds a survivor
   * - ``out_index[39:0]``
     - out
     - lane j's table index in bits ``10j+9:10j``
   * - ``out_info[67:0]``
     - out
     - lane j in bits ``17j+16:17j``: phi (16:9), eta (8:4), quality (3:1),
       charge (0)
   * - ``out_crossing[11:0]``
     - out
     - the crossing number, on both output beats
   * - ``out_link_valid``
     - out
     - the link was valid on either beat of the crossing, on both output beats
   * - ``scan_out[3:0]``
     - out
     - scan

Output beat 0 carries slots 0 to 3 in lanes 0 to 3 and leaves 8 cycles after
input beat 0 was on ``in_*``; beat 1 carries slots 4 to 7 in the cycle after.
Lanes without a survivor, and both beats of cycles that carry no accepted
crossing, are zero, ``out_crossing`` and ``out_link_valid`` included.

Lookup
------

Each sector has two SRAMs (copies A and B) holding the same table. Lanes 0
and 1 read copy A through its ports 0 and 1, lanes 2 and 3 read copy B. The
SRAM chip selects are inactive in test mode, during a core reset and for
lanes without a survivor. The SRAMs' inputs come from registers without
asynchronous reset, and the register that starts a table write drives both
copies, so a reset cannot write one copy and not the other.

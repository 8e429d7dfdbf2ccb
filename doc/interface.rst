Mesarthim-ISM interface specification
======================================

Mesarthim-ISM decides, for every macroblock pair of an interlaced picture, whether the pair
is better coded as a frame or as two fields, and which motion vectors win. You feed it the
decoder's macroblock side information on ``side_``, the co-located vectors of two reference
pictures on ``ref_``, and it returns one pair record per scored pair and one picture record
per picture on ``rec_``. This document gives everything that is seen at the ports, with the
arithmetic exactly enough that the reference model (``model/ism_model.py``) and the
testbench can be written from it alone.

All numbers are decimal unless written as hexadecimal (``0x``). Bit ranges are ``[high:low]``
within a beat. Vectors are in half-pel units. Bits that a table does not list are ignored, in
every ``side_`` packet and in the header beat.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 
     - core clock, 1.05 GHz (0.952 ns)
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``dec_clk``
     - in
     - 
     - decoder-side clock, 700 MHz (1.428 ns), asynchronous to ``core_clk``
   * - ``dec_rst_n``
     - in
     - async
     - decoder-side reset, active low
   * - ``side_tdata[127:0]``, ``side_tlast``, ``side_tvalid``
     - in
     - ``dec_clk``
     - side information, AXI4-Stream slave
   * - ``side_tready``
     - out
     - ``dec_clk``
     - 
   * - ``ref_tdata[255:0]``, ``ref_tlast``, ``ref_tvalid``
     - in
     - ``core_clk``
     - reference vectors, AXI4-Stream slave
   * - ``ref_tready``
     - out
     - ``core_clk``
     - 
   * - ``rec_tdata[255:0]``, ``rec_tlast``, ``rec_tvalid``
     - out
     - ``core_clk``
     - pair and picture records, AXI4-Stream master
   * - ``rec_tready``
     - in
     - ``core_clk``
     - 
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     - 
     - scan shift enable and chain inputs; hold ``scan_en`` low in functional mode, where ``scan_in`` has no effect
   * - ``scan_out[15:0]``
     - out
     - 
     - chain outputs; their value in functional mode is not specified

Both clocks run continuously; neither may stop.

A transfer happens on a rising edge of the port's clock at which ``tvalid`` and ``tready`` are
both high. Every stream follows the AXI4-Stream rules: a master holds ``tdata`` and ``tlast``
stable and keeps ``tvalid`` high until the transfer. ``tkeep``, ``tstrb``, ``tuser`` and
``tid`` do not exist.

Pictures and pairs
------------------

A picture is W pair columns wide and H pair rows high, with 1 <= W <= 120 and
1 <= H <= 34 (a 1080i picture is 120 by 34). A pair is the 16 by 32 pixel area of two
vertically adjacent macroblocks. Its two halves are called the upper and lower area.

* In a frame picture the pair holds two macroblocks: macroblock 0 (upper) and
  macroblock 1 (lower).
* In a field picture (both fields delivered as one picture) the pair holds the co-located
  top-field macroblock (macroblock 0) and bottom-field macroblock (macroblock 1). Each covers
  the whole pair area, and its upper and lower 16x8 halves give the upper and lower area.

The decoder delivers a picture in pair order: row 0 from column 0 to W-1, then row 1, and so
on, and within a pair macroblock 0 then macroblock 1. This is a contract of the interface.
The integration notes describe the buffer that it puts on the decoder side.

Side information (``side_``)
----------------------------

The stream is a sequence of packets. The first beat of every packet carries a nonzero type in
``[127:124]``. The second beat of a macroblock packet carries type 0 (continuation). A packet
ends with ``side_tlast`` high on its last beat. The block does not use ``side_tlast`` for
framing, because the type field alone finds every packet start.

.. list-table:: Packet types
   :header-rows: 1

   * - type
     - packet
     - beats
   * - 0x1
     - picture start
     - 1
   * - 0x2
     - macroblock
     - 2
   * - 0x3
     - channel configuration
     - 1
   * - 0x0
     - continuation (second beat of a macroblock)
     - 
   * - 0x4 to 0xF
     - unknown, dropped together with any continuation beats after it
     - 

.. list-table:: Picture start
   :header-rows: 1

   * - bits
     - field
   * - ``[127:124]``
     - 0x1
   * - ``[123:118]``
     - channel (0 to 63)
   * - ``[117:116]``
     - structure: 0 frame picture, 1 field picture; 2 and 3 are taken as 1
   * - ``[115:114]``
     - picture type: 1 I, 2 P, 3 B; 0 is taken as I
   * - ``[111:96]``
     - picture number
   * - ``[94:88]``
     - W, pair columns
   * - ``[85:80]``
     - H, pair rows

The picture number counts pictures of the whole stream, modulo 65,536, and the vector DMA
uses the same number (see ``ref_``).

.. list-table:: Macroblock, first beat
   :header-rows: 1

   * - bits
     - field
   * - ``[127:124]``
     - 0x2
   * - ``[123:117]``
     - pair column
   * - ``[116:111]``
     - pair row
   * - ``[110]``
     - macroblock index m (0 or 1)
   * - ``[109]``
     - intra
   * - ``[108]``
     - has forward motion
   * - ``[107]``
     - has backward motion
   * - ``[106:105]``
     - motion type: 0 single, 1 field, 2 16x8, 3 dual prime
   * - ``[104]``
     - DCT type: 0 frame, 1 field
   * - ``[31:0]``
     - residual energy of luma blocks 0 to 3, 8 bits each, block b at ``[8b+7:8b]``

.. list-table:: Macroblock, second beat
   :header-rows: 1

   * - bits
     - field
   * - ``[127:124]``
     - 0x0
   * - ``[123:120]``
     - field selects ``fs[j]``, bit ``120+j``
   * - ``[111:0]``
     - vectors ``vec[j]``, j = 0 to 3, at ``[28j+27:28j]``: x in the low 14 bits, y in the high
       14 bits, both two's complement

Index j is ``2r + s``, where r is the first (0) or second (1) vector of the macroblock and
s is the direction, 0 forward and 1 backward. A field select of 1 means that the vector
refers to the bottom field of its reference, 0 the top field. Blocks 0 to 3 are top left,
top right, bottom left and bottom right.

.. list-table:: Channel configuration
   :header-rows: 1

   * - bits
     - field
   * - ``[127:124]``
     - 0x3
   * - ``[123:118]``
     - channel
   * - ``[111:48]``
     - weight table, 16 entries of 4 bits, entry i at ``[48+4i+3:48+4i]``
   * - ``[47:44]``
     - forward temporal distance ``td_fwd``
   * - ``[43:40]``
     - backward temporal distance ``td_bwd``
   * - ``[39:36]``
     - temporal distance of reference 0, ``td_ref0``
   * - ``[35:32]``
     - temporal distance of reference 1, ``td_ref1``
   * - ``[31:24]``
     - ``vote_up``, field share in 256ths that turns a frame vote into a field vote
   * - ``[23:16]``
     - ``vote_down``, field share in 256ths below which a field vote turns back to frame
   * - ``[15:0]``
     - ``field_bias``, unsigned, added to the field cost

A temporal distance of 0 is taken as 1. A configuration packet replaces the whole context of
its channel. It takes effect at that channel's next picture start, because each picture
uses a snapshot of its channel's context taken when its picture start is parsed. A picture
already in flight keeps its snapshot.

After a core reset every context holds the default: every weight 8, every temporal distance
1, ``vote_up`` 128, ``vote_down`` 96 and ``field_bias`` 0.

Reference vectors (``ref_``)
----------------------------

For every picture start on ``side_``, in the same order, the vector DMA sends the reference
vectors of that picture: one header beat, then three beats for each pair in pair order, with
``ref_tlast`` high on the last beat (1 + 3WH beats).

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - ``[255:240]``
     - header code 0x4D49
   * - ``[21:16]``
     - channel
   * - ``[15:0]``
     - picture number

A pair's three beats carry twelve 64-bit words ``R[i]``, i = 6q + 2p + s for reference q
(0 or 1), plane p (0 frame, 1 top field, 2 bottom field) and direction s. Beat k holds
``R[4k]`` to ``R[4k+3]``, word ``R[i]`` at bits ``[64(i mod 4)+63:64(i mod 4)]``.

A vector word, here and in the window store, is ``{lower.y, lower.x, upper.y, upper.x}``
with 16 bits each (``upper.x`` at ``[15:0]``). Every component on ``ref_`` must lie in the
14-bit range -8192 to 8191, so that no vector beat can carry the header code.

Matching
~~~~~~~~

The reference store pairs each header with the oldest picture that has been parsed on
``side_`` and has not yet been matched. It compares picture numbers by serial arithmetic:
with ``d = (ref_number - side_number) mod 65536``, the reference is the same picture when
``d = 0``, newer when ``1 <= d < 32768`` and older otherwise.

* Same: the following beats are that picture's references.
* Older: the reference picture is dropped through its ``ref_tlast`` beat, and the next
  header is compared with the same side picture.
* Newer: the side picture gets no references. It is not scored, and its picture record
  carries status 3. The header is compared with the next side picture.

A header waits until a side picture is there to compare with, that is, until the picture
start of the side picture that it is compared with first has been parsed. Before a header
is compared, the port takes at most three beats: the header and the two beats after it.
They wait in the port, and ``ref_tready`` stays low until the header is compared. These
beats are never lost or matched to another picture, and a decoder reset leaves them
waiting. A core reset discards them with the rest of the reference store, so a header that
was taken before ``core_rst_n`` fell and not yet compared is lost. After a core reset, the
vector DMA starts again with the header of the first picture whose start the decoder sends
after the reset. The same limit holds while a header that proved newer waits for the next
side picture. The channel field is carried for tracing and is not compared. Once a matched
picture has been scored, or cut short, the rest of its reference beats are dropped. A
picture with W or H out of range is matched like any other; its beats are dropped, and its
record carries status 4 whatever the comparison gives.

Records (``rec_``)
------------------

Every record is one beat. ``rec_tlast`` is high on picture records only, so it marks the end
of a picture's records.

.. list-table:: Pair record
   :header-rows: 1

   * - bits
     - field
   * - ``[255:252]``
     - 0x1
   * - ``[222:217]``
     - channel
   * - ``[216:201]``
     - picture number
   * - ``[200:195]``
     - pair row
   * - ``[194:188]``
     - pair column
   * - ``[171]``
     - decision: 0 frame, 1 field
   * - ``[170:164]``
     - schedule index of the bottom-field winner
   * - ``[163:157]``
     - schedule index of the top-field winner
   * - ``[156:150]``
     - schedule index of the frame winner
   * - ``[149:132]``
     - best bottom-field cost
   * - ``[131:114]``
     - best top-field cost
   * - ``[113:96]``
     - best frame cost
   * - ``[95:64]``
     - bottom-field winner, y in ``[95:80]``, x in ``[79:64]``
   * - ``[63:32]``
     - top-field winner, y then x
   * - ``[31:0]``
     - frame winner, y then x

Each vector component in a record is a 16-bit two's complement number, the 14-bit value
sign-extended.

.. list-table:: Picture record
   :header-rows: 1

   * - bits
     - field
   * - ``[255:252]``
     - 0x2
   * - ``[222:217]``
     - channel
   * - ``[216:201]``
     - picture number
   * - ``[62:32]``
     - picture cost (new in release 1.1)
   * - ``[30:18]``
     - field decisions among the scored pairs
   * - ``[17:5]``
     - pairs scored
   * - ``[4]``
     - vote valid (status 0 only)
   * - ``[3]``
     - vote: 0 frame, 1 field; 0 when bit 4 is 0
   * - ``[2:0]``
     - status

Unlisted bits are 0.

The picture cost is a complexity figure for the encoder's rate control. It is the sum, over
the picture's scored pairs, of the cost of the coding that each pair record gives: ``2 *
best_frame`` for a frame decision and ``best_top + best_bottom`` for a field decision.
``field_bias`` is not part of it. The sum covers exactly the pairs counted in bits ``[17:5]``,
so it is sent with every status and is 0 for a picture with no scored pairs. It is
unsigned and never saturates: the largest picture of 120 by 34 pairs gives at most 4,080 *
2 * (2^18 - 1) = 2,139,086,880, which is below 2^31. Release 1.0 sends 0 in these bits, and
pair records are the same in both releases.

.. list-table:: Picture status
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - complete: every pair was scored
   * - 1
     - cut short by ``dec_rst_n``
   * - 2
     - cut short by a framing error: a macroblock out of pair order, a missing continuation
       beat, or a picture start before the picture ended
   * - 3
     - not scored: the reference stream was ahead of it
   * - 4
     - not scored: W or H out of range

Status 3 takes precedence over 1 and 2: a picture cut short whose header proves newer has
status 3 and no pair records.

Records leave in order. A picture's pair records come in pair order, and its picture record
follows its last pair record. A picture that is cut short has pair records for its
complete rows only. A row is complete when the parser has written its last macroblock into
the window store. Once its beats are in the FIFO, the parser takes 14 core cycles for
macroblock 0 and 21 for macroblock 1 of a pair, and a row is complete 21 core cycles after
its last beat left the FIFO. Status 3 and 4 pictures have no pair records.

Function
--------

Vector planes
~~~~~~~~~~~~~

The block forms, for every pair and both directions, three planes of vectors, each with an
upper and a lower area vector: the frame plane in frame units and the top-field and
bottom-field planes in field units (half the vertical scale). The scoring direction of a
picture is forward for I and P pictures and backward for B pictures. Only that direction
is scored, but both are stored.

The following functions are exact:

* ``sat(v)`` clips to -8192..8191.
* ``half(y) = (y + 1) >> 1`` with an arithmetic shift, which is floor((y+1)/2).
* ``avg(a, b) = (a + b + 1) >> 1``, arithmetic.
* ``to_field(v) = (v.x, half(v.y))``; ``to_frame(t, b) = (sat(avg(t.x, b.x)), sat(t.y + b.y))``.
* ``par(v, fs, p)`` adds the parity offset of a field vector of plane p (top or bottom)
  whose field select fs names the other parity: y + 1 for a top-plane vector that refers
  to the bottom field, y - 1 for a bottom-plane vector that refers to the top field,
  unchanged otherwise, then ``sat``.

For a macroblock and direction s, let ``v0 = vec[s]`` and ``v1 = vec[2+s]`` with field
selects ``fs[s]`` and ``fs[2+s]``. An intra macroblock, or one without motion in direction
s, gives the zero vector for every plane and area of s that it sets; no parity offset is
added.

Frame picture, macroblock m gives area m of every plane:

.. list-table::
   :header-rows: 1

   * - motion type
     - frame plane
     - top plane
     - bottom plane
   * - 0 single
     - ``v0``
     - ``to_field(v0)``
     - ``to_field(v0)``
   * - 1 field, 3 dual prime, 2 (taken as 1)
     - ``to_frame(T, B)``
     - ``T = par(v0, fs[s], top)``
     - ``B = par(v1, fs[2+s], bottom)``

Field picture, macroblock 0 gives the top plane and macroblock 1 the bottom plane, each
with parity p:

.. list-table::
   :header-rows: 1

   * - motion type
     - upper area
     - lower area
   * - 0 single, 1 (taken as 0), 3 dual prime
     - ``par(v0, fs[s], p)``
     - the same
   * - 2 16x8
     - ``par(v0, fs[s], p)``
     - ``par(v1, fs[2+s], p)``

The frame plane of a field picture is ``to_frame(top area a, bottom area a)`` for each
area a.

Energy maps
~~~~~~~~~~~

Each macroblock has a frame-DCT and a field-DCT energy word (four 8-bit energies). The
energies as delivered go to the map of the macroblock's DCT type; a field picture's always
go to the field map. The other map gets ``avg`` of blocks 0 and 2 in its blocks 0 and 2,
and ``avg`` of blocks 1 and 3 in its blocks 1 and 3.

The weight of an energy e is ``weight[e >> 4]`` from the picture's context snapshot.

Candidates and schedule
~~~~~~~~~~~~~~~~~~~~~~~

Each pair has 96 candidates, 32 of each class k (0 frame, 1 top field, 2 bottom field). A
candidate is a class and a vector. Its schedule index n orders the candidates:

* n = 3i + k for i = 0 to 4, independent of the previous pair:

  - i = 0: zero vector;
  - i = 1: the pair's own plane-k upper-area vector in the scoring direction;
  - i = 2: the same, lower area;
  - i = 3: ``scale(R0, td_dir, td_ref0)``, where R0 is reference 0's plane-k upper-area
    vector in the scoring direction at this pair;
  - i = 4: ``scale(R1, td_dir, td_ref1)`` with reference 1's plane-k lower-area vector.

* n = 15 + 3j + k for j = 0 to 26, the predictor candidates ``sat(P_k + off[j])``.

``td_dir`` is ``td_fwd`` or ``td_bwd`` for the scoring direction. Scaling rounds through a
reciprocal table, exactly as follows, per component c:

``scale(c, t_to, t_from) = sat((c * t_to * rcp[t_from] + 32768) >> 16)`` with
``rcp[t] = (65536 + t/2) / t`` (integer division, t/2 rounded down) and an arithmetic shift.

.. list-table:: Predictor offsets ``off[j]`` (x, y)
   :header-rows: 1

   * - j
     - offsets
   * - 0
     - (0, 0)
   * - 1 to 8
     - (-1,-1) (0,-1) (1,-1) (-1,0) (1,0) (-1,1) (0,1) (1,1)
   * - 9 to 16
     - the same, times 2
   * - 17 to 24
     - the same, times 4
   * - 25, 26
     - (-8, 0), (8, 0)

The median predictor ``P_k`` is the component-wise median of the pair's left, above and
above-right neighbours in the same picture (``med3(a,b,c) = max(min(a,b), min(max(a,b),c))``).
A neighbour outside the picture counts as the zero vector. Each decided pair leaves a top and
a bottom vector in field units: the field winners after a field decision, or
``to_field(frame winner)`` twice after a frame decision. A neighbour's top and bottom
vectors serve the top and bottom classes, and ``to_frame(top, bottom)`` serves the frame
class.

With ``LANES`` scoring lanes, round q scores schedule indices ``q*LANES`` to
``q*LANES + LANES - 1`` that are below 96. A pair takes ``16 * ceil(96 / LANES)`` cycles. The
block has 14 lanes, so a pair takes 112 cycles.

Costs
~~~~~

The scoring window of pair (r, c) is pair rows r-1 and r and pair columns c-1 to c+2: 16
macroblocks, 64 blocks. A block position of a pair outside the picture adds nothing. For
candidate vector u of class k, the cost is the sum over the 64 positions of

``w * min(|u.x - v.x| + |u.y - v.y|, 255)``

where v is plane k's area-m vector of the position's pair (m being the position's
macroblock index), in the scoring direction, and w is the weight of the block's energy in the
frame map for class 0 and in the field map for classes 1 and 2. A cost fits 18 bits.

Decision
~~~~~~~~

For each class the winner is the candidate of lowest cost, and of lowest schedule index
among equal costs. The pair is decided field when
``best_top + best_bottom + field_bias < 2 * best_frame``, else frame.

Vote
~~~~

A complete picture (status 0) votes its structure. With F field decisions among N = WH pairs
and the channel's last vote h, the vote is field when ``256 F >= vote_down * N`` if h was
field, or when ``256 F >= vote_up * N`` if h was frame or there was none. The vote becomes
the channel's last vote. A core reset forgets every channel's last vote. Other statuses
leave it unchanged and carry no vote.

Flow control and ordering
-------------------------

Scoring runs one pair row behind the ingest: row r of a picture is scored once row r has
been completely received on ``side_`` (or the picture has ended) and its reference row has
been completely received on ``ref_``. The window store keeps three pair-row banks and the
reference store two. Banks are handed out to rows in stream order across pictures. Each
input stalls when its next row finds no free bank. A window bank is freed once the last pair
that reads it has been scored, and a reference bank once the next row is planned, so an
input can run up to two rows ahead of the pair being scored. The picture queue holds at most three parsed pictures whose scoring has not ended.

When ``rec_tready`` stays low, records collect in the output buffer until 126 wait, the
one shown on ``rec_`` included. Scoring then stalls and, behind it, both input streams.
While records wait and ``rec_tready`` is high, a record leaves in every cycle.

Pair starts
~~~~~~~~~~~

A pair starts in the first scoring cycle that comes after the last cycle of the pair
before it and finds its row ready and its candidate sources in. The sources are the pair's own
vectors and its two scaled reference vectors of each class, and a pair never starts before
both kinds have arrived. They are fetched while the pair before it is in its third round or
later, or at once when scoring is idle, and take 13 core cycles. The reference vectors are
fetched and scaled even while scoring stalls.

The pairs of one row therefore start exactly ``16 * ceil(96 / LANES)`` scoring cycles apart,
and so does the first pair of the picture's next row when that row was ready at least 14
scoring cycles before the pair before it ended. A row is ready once it is complete (see
Records) and its last reference beat has been stored, 5 core cycles after that beat was
accepted on ``ref_``. The first pair of a picture whose first row was ready that early also
starts that many cycles after the last pair of the picture before it. A
first pair whose row becomes ready later starts 14 scoring cycles after its row, or sooner
if scoring stalls in between.

At the port, a pair record that appears on ``rec_`` while ``rec_tvalid`` was low in the
cycle before passed an empty output buffer, and it appears a fixed number of cycles after
its pair started. Two consecutive pairs of one row whose records both appear that way
appear exactly ``16 * ceil(96 / LANES)`` core cycles apart, 112 at 14 lanes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - configuration packet for a channel whose picture is being scored, or between two
       back-to-back pictures of one channel
     - the scored picture keeps its snapshot; the packet applies from that channel's next
       picture start on ``side_``
   * - two configuration packets for one channel with no picture start between them
     - the later one wins
   * - context memory
     - read and written only by the parser, in stream order, one access per packet; scoring
       never reads it
   * - window bank read by scoring while the ingest writes
     - cannot meet: a row's bank is written only after scoring has finished the row that
       last used it, and a picture change does not change this
   * - decided-row memory: the row above is read while the current row is written
     - the memory holds two rows by pair-row parity, so the read and the write use
       different halves; the above neighbours of pair (r, c+1) are read before pair (r, c)
       is decided
   * - output buffer: a record written into the bank that the next read needs
     - the write goes first and the read waits one cycle; ``rec_`` shows no gap caused by
       this when ``rec_tready`` is high
   * - dual-clock FIFO full
     - ``side_tready`` falls; no beat is lost
   * - dual-clock FIFO empty
     - the parser waits; nothing is read twice
   * - macroblock out of pair order, missing continuation, or picture start before the end
       of the picture
     - the picture is cut short with status 2 after its complete rows; macroblock packets
       are dropped until the next picture start, which (if it caused the error) starts a
       new picture at once
   * - macroblock packet outside any picture
     - dropped, no record
   * - W or H out of range
     - status 4, no pairs; its macroblocks are dropped
   * - reference stream ahead of or behind ``side_``
     - see Matching
   * - equal costs, equal decision sums
     - lowest schedule index wins; a tie of the decision sums decides frame
   * - vector arithmetic out of range
     - every plane vector, scaled candidate and predictor candidate saturates with ``sat``

Resets
------

Both reset pins are active low and may fall at any time, also in the middle of a cycle while
a transfer is offered. Each is synchronised into both clock domains by two flip-flop stages,
so assertion and release both take effect on a clock edge. A reset pulse, power-up reset
included, must last at least eight cycles of the slower clock, with both clocks running.
Edge counts assume that the pin's change meets the first edge's setup and hold times;
otherwise allow one edge more.

Handshake outputs change only on their own port clock. After either pin falls, no transfer
takes place on ``side_`` at or after the fourth rising ``dec_clk`` edge, and after
``core_rst_n`` falls none on ``ref_`` or ``rec_`` at or after the fourth rising ``core_clk``
edge. A beat accepted between a pin's fall and that edge is discarded, because the logic
behind the port is reset one cycle after its handshake output falls, and never earlier.

A picture counts as being received once its picture start has been parsed. A picture start
accepted at least 11 ``dec_clk`` cycles before ``dec_rst_n`` falls, with nothing ahead of it
in the FIFO, has been parsed, so its picture is cut short with status 1, also when it waits for room in
the picture queue: its picture record then follows those of the pictures ahead of it. A
configuration packet that has been parsed is written even if ``dec_rst_n`` falls while it
waits for the context memory. One accepted less
than 11 ``dec_clk`` cycles before the fall may be discarded with the FIFO, and its picture
then leaves no record. A picture start or configuration packet accepted after either pin
falls, and a reference header accepted after ``core_rst_n`` falls, is always discarded.

``dec_rst_n`` alone
  empties the FIFO and resets the parser, which keeps only a picture start or configuration
  packet that it has parsed and that waits (see above). The picture being received is cut short with
  status 1: its complete rows are scored and recorded, and its partial row is discarded.
  Pictures that were completely received, that is, whose last row the parser has written
  into the window store, are scored normally. Beats still in the FIFO are lost, however long ago
  they were accepted. While the parser waits for a window bank, because scoring is a row
  behind or stalls under ``rec_`` back-pressure, accepted beats can stay in the FIFO for any
  number of cycles. Contexts, the reference
  store and everything behind the parser keep running.

``core_rst_n`` alone
  clears all core state: the picture queue, scoring, the reference store, the output buffer
  and every last vote, and rewrites every context with the default. Pictures in flight are
  lost without picture records. The FIFO is emptied.

After either reset
  ``side_tready`` rises within four ``dec_clk`` cycles after the later of the two releases. The parser first discards
  continuation beats (the rest of an interrupted packet), then accepts configuration
  packets as usual, and drops macroblock packets until the next picture start. After a core
  reset the reference store discards beats until one that carries the header code.
  ``ref_tready`` rises within six ``core_clk`` cycles after ``core_rst_n`` is released, and
  a beat offered in the first cycle is accepted as soon as ``ref_tready`` is high.

Throughput
----------

With its 14 lanes a pair takes 112 scoring cycles. Scoring stalls only when a row's inputs are not
yet complete or 126 records wait on ``rec_``. The block carries 64 channels of 1080i at 30
frames/s as long as the mean over a picture stays within 134 core cycles per pair.

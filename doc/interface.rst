Interface of the itp block
==========================

The block predicts the target of an indirect branch from its address. Fetch
sends a request with the branch address and receives a prediction exactly five
cycles later. The branch unit later resolves each prediction by its record ID,
which trains the weights and fills the target cache, and can squash predictions
made on a wrong path. A register ring gives software the configuration and the
event counters.

This document states what is seen at the ports and in the registers. It is
complete enough to write a reference model and a testbench from. All times are
rising edges of ``clk`` unless a ring edge is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1,176 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``req_valid``
     - in
     - 1
     - clk
     - A request is offered
   * - ``req_pc``
     - in
     - 46
     - clk
     - Branch address (byte address)
   * - ``req_ready``
     - out
     - 1
     - clk
     - The block accepts a request at the next edge
   * - ``pred_valid``
     - out
     - 1
     - clk
     - A prediction is on the port for one cycle
   * - ``pred_target``
     - out
     - 46
     - clk
     - Predicted target, 0 when ``pred_hit`` is low
   * - ``pred_hit``
     - out
     - 1
     - clk
     - A target-cache entry matched
   * - ``pred_low_margin``
     - out
     - 1
     - clk
     - The best and the runner-up score are close
   * - ``pred_id``
     - out
     - 4
     - clk
     - Record ID of the prediction
   * - ``rslv_valid``
     - in
     - 1
     - clk
     - A resolve is offered
   * - ``rslv_id``
     - in
     - 4
     - clk
     - Record ID being resolved
   * - ``rslv_target``
     - in
     - 46
     - clk
     - Actual target of the branch
   * - ``rslv_mispredict``
     - in
     - 1
     - clk
     - The prediction was wrong
   * - ``rslv_ready``
     - out
     - 1
     - clk
     - High whenever the core domain is out of reset
   * - ``squash_valid``
     - in
     - 1
     - clk
     - A squash is presented for one cycle
   * - ``squash_id``
     - in
     - 4
     - clk
     - Oldest allocation to remove
   * - ``squash_next``
     - in
     - 1
     - clk
     - Remove only the request accepted at the squash edge
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 10 ns, asynchronous to ``clk`` at any ratio
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring domain reset, active low
   * - ``ring_in``
     - in
     - 8
     - ring_clk
     - Ring symbol from the previous hop
   * - ``ring_out``
     - out
     - 8
     - ring_clk
     - Ring symbol to the next hop
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in mission mode
   * - ``scan_in``
     - in
     - 9
     -
     - Scan chain inputs (chains 0 to 7 on ``clk``, 8 on ``ring_clk``)
   * - ``scan_out``
     - out
     - 9
     -
     - Scan chain outputs

Every input except the resets, the scan ports and ``ring_in`` is registered at
the block edge, ``req_pc`` behind the fold's XOR gates. ``ring_in`` passes the
hop's logic into the ``ring_out`` register. Every output comes from a flop
through at most one gate.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Weight tables ``NUM_TABLES``
     - 14 (the block accepts 10 to 14)
   * - Weight table
     - 256 rows, eight signed 8-bit weights a row, one for each way
   * - Target cache
     - 128 sets, 8 ways
   * - Record table
     - 16 records, IDs 0 to 15
   * - Path history
     - 1,024 bits, ``k`` = 4 bits for each accepted request
   * - Score
     - 12-bit two's complement sum of ``NUM_TABLES`` weights
   * - Latency
     - exactly 5 cycles from accept to the prediction on the port

Lookup
------

A request is accepted at edge ``a`` when ``req_valid`` and ``req_ready`` are
both high in the cycle before it. It is allocated the record at the tail of the
record table, and its prediction is on the port in the cycle after edge
``a + 5`` with ``pred_id`` equal to that record's ID, unless a squash removes
it first (see Squash). The block never reorders predictions.

Fields of the address
~~~~~~~~~~~~~~~~~~~~~

Every field is taken from the folded address ``pc_fold[20:2]``, which the block
forms from ``req_pc`` between the port and the request register. Bits 8:2 pass
unchanged. Bits 45:21 are XORed onto bits 20:9 in groups of 12, so bit ``j`` of
45:21 lands on fold bit ``(j - 21) mod 12``, which is
``pc_fold[9 + (j - 21) mod 12]``. Bits 1:0 are not read.

.. list-table:: Folded address bits 20:9
   :header-rows: 1

   * - Fold bit
     - ``pc_fold`` bit
     - XOR of
   * - 0
     - 9
     - ``req_pc[9]``, ``req_pc[21]``, ``req_pc[33]``, ``req_pc[45]``
   * - 1
     - 10
     - ``req_pc[10]``, ``req_pc[22]``, ``req_pc[34]``
   * - 2
     - 11
     - ``req_pc[11]``, ``req_pc[23]``, ``req_pc[35]``
   * - 3
     - 12
     - ``req_pc[12]``, ``req_pc[24]``, ``req_pc[36]``
   * - 4
     - 13
     - ``req_pc[13]``, ``req_pc[25]``, ``req_pc[37]``
   * - 5
     - 14
     - ``req_pc[14]``, ``req_pc[26]``, ``req_pc[38]``
   * - 6
     - 15
     - ``req_pc[15]``, ``req_pc[27]``, ``req_pc[39]``
   * - 7
     - 16
     - ``req_pc[16]``, ``req_pc[28]``, ``req_pc[40]``
   * - 8
     - 17
     - ``req_pc[17]``, ``req_pc[29]``, ``req_pc[41]``
   * - 9
     - 18
     - ``req_pc[18]``, ``req_pc[30]``, ``req_pc[42]``
   * - 10
     - 19
     - ``req_pc[19]``, ``req_pc[31]``, ``req_pc[43]``
   * - 11
     - 20
     - ``req_pc[20]``, ``req_pc[32]``, ``req_pc[44]``

.. list-table::
   :header-rows: 1

   * - Name
     - Definition
   * - set
     - ``pc_fold[8:2]``, which equals ``req_pc[8:2]``
   * - tag
     - ``pc_fold[20:9]``
   * - base index
     - ``pc_fold[9:2] ^ pc_fold[17:10]``
   * - path bits
     - ``pc_fold[5:2] ^ pc_fold[9:6]`` (4 bits)

The fold has no register of its own. The request register holds
``pc_fold[20:2]`` in place of ``req_pc[20:2]``, so every field sees the fold:

- the set keeps ``req_pc[8:2]``, because the fold leaves bits 8:2 alone;
- the tag is ``req_pc[20:9]`` XOR ``req_pc[32:21]``, ``req_pc[44:33]`` and
  ``req_pc[45]`` on its bit 0, which is the purpose of the fold;
- the base index sees fold bits 0 to 8, and the path bits see fold bit 0.

Two addresses alias exactly when their ``pc_fold[20:2]`` are equal. Two
addresses that differ in exactly one of bits 45:21 differ in exactly one fold
bit, so their tags differ and neither can hit the other's entry. Where that
fold bit is one of 0 to 8 (bits 21 to 29, 33 to 41 and 45), their base index
differs too, so they also read other weight rows. Bits 30 to 32 and 42 to 44
land on fold bits 9 to 11, which only the tag sees. Nothing relies on the rows.

Two addresses that the fold maps to one folded address get one set, one tag,
one base index and one set of path bits, so the block takes them for one
branch. Two that differ only in bits 21 and 33, which both land on fold bit 0,
are one example. The one looked up after the other has been trained hits the
other's entry and is predicted with the other's target. Its resolve then
trains as for any branch of that tag (see Training rule), and a mispredict
allocates it an entry of its own with the same tag.

The fold also makes aliases that release 1.0 did not have. An address and the
same address with bits 9 and 21 both flipped have one folded address, where
1.0 gave them different tags. In 1.0 every pair that differed only in bits
45:21 aliased.

History and index hash
~~~~~~~~~~~~~~~~~~~~~~

The path history ``h[1023:0]`` holds the path bits of the accepted requests,
the youngest in ``h[3:0]``. A request sees the history of every older request
that was accepted and not removed, and never its own path bits. After the
request has read the history, its path bits are shifted in::

    h = {h[1019:0], path_bits}

Table 0 is indexed by the base index alone. Table ``t`` (1 to
``NUM_TABLES`` - 1) uses a history length ``L[t]`` and the index::

    index[t] = base_index ^ fold(h, L[t])
    fold(h, L) = XOR over j of h[8j+7:8j], with bits at and above L taken as 0

The lengths grow geometrically from 4 bits to the longest length of 960 bits,
which is 1,024 minus 16k. The 64 bits above the longest length let a squash
shift back the path bits of up to 16 allocations exactly.

.. list-table:: History lengths ``L[1]`` to ``L[NUM_TABLES-1]`` in bits
   :header-rows: 1

   * - ``NUM_TABLES``
     - Lengths
   * - 10
     - 4, 8, 16, 32, 60, 124, 244, 484, 960
   * - 11
     - 4, 8, 12, 24, 44, 84, 156, 284, 524, 960
   * - 12
     - 4, 8, 12, 20, 36, 60, 108, 184, 320, 556, 960
   * - 13
     - 4, 8, 12, 16, 28, 48, 80, 132, 216, 356, 584, 960
   * - 14
     - 4, 8, 12, 16, 24, 40, 60, 96, 156, 244, 384, 608, 960

Each length is ``4 * round(240 ** (i / (NUM_TABLES - 2)))`` for
``i = 0 .. NUM_TABLES - 2``, raised where needed to 4 more than the one before.

Tables and scores
~~~~~~~~~~~~~~~~~

A target-cache entry is one 64-bit row of the way's memory:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 12:1
     - tag
   * - 58:13
     - target
   * - 59
     - recent (replacement)
   * - 63:60
     - 0

A weight row holds the weight of way ``w`` in bits ``8w+7:8w``.

The lookup reads, at edge ``a + 1``, the row ``index[t]`` of every weight table
and the set's entry in every way. Way ``w`` is a candidate when its entry is
valid and its tag equals the request's tag. Its score is the sum of its
``NUM_TABLES`` weights. Among the candidates:

- the best way has the highest score, and the lower way number wins a tie;
- the runner-up is the best of the other candidates, by the same rule, and
  exists only when two or more ways are candidates;
- the margin is the best score minus the runner-up's score.

.. list-table:: Prediction
   :header-rows: 1

   * - Output
     - Value
   * - ``pred_hit``
     - some way is a candidate, and prediction is enabled
   * - ``pred_target``
     - the best way's target when ``pred_hit`` is high, else 0
   * - ``pred_low_margin``
     - ``pred_hit``, a runner-up exists, and margin < threshold
   * - ``pred_id``
     - the request's record ID

Prediction enable and the threshold are the core copies of the configuration
(see Registers). A lookup accepted at edge ``a`` takes the threshold at edge
``a + 4`` and prediction enable at edge ``a + 5``, each from the copy held
before that edge. With prediction disabled, the record still keeps the real hit,
ways and low-margin flag, so training goes on.

Records
-------

Records are allocated in order at accept, with IDs taken from a counter that
starts at 0 after a core reset and wraps at 16. The live records always run
from the head to the tail. A record holds the table indices, the set and tag,
the best and runner-up ways, the hit and low-margin flags, and after its resolve
the resolved target and the mispredict bit.

The request table is full when 16 records are live. ``req_ready`` is computed
a cycle ahead, so it is low before a 17th record could be allocated.

Resolve
-------

A resolve is accepted at edge ``e`` when ``rslv_valid`` and ``rslv_ready`` are
high in the cycle before it. ``rslv_ready`` is high whenever the core domain is
out of reset. The resolve is applied at edge ``e + 1`` when its record:

- is live after any squash registered at edge ``e`` (squash first),
- is not resolved yet,
- and had its prediction on the port in a cycle that ended at or before
  edge ``e`` (the prediction was loaded at edge ``e - 1`` or earlier).

Otherwise the resolve is accepted and ignored. Applying it stores the resolved
target and the mispredict bit and marks the record resolved. A second resolve of
the same record, however close to the first, changes nothing.

Retirement and update
---------------------

A record needs an update when its mispredict bit or its low-margin flag is set
and training is enabled in the core copy of the configuration. At every edge
``u``, judged on the state in the cycle before it:

- if the head record is resolved and needs no update, it retires at ``u``;
- if it is resolved and needs an update, the update is issued at ``u`` and the
  record retires at ``u``, provided no update was issued at ``u - 1`` or
  ``u - 2``;
- nothing retires and no update is issued at ``u`` when a squash was registered
  at ``u - 1``, or while the clearing sweep runs.

The update copies every field of the record at issue, so nothing that happens
later changes what it writes. An issued update always completes. It reads the
set's entry in every way and the record's row of every weight table at edge
``u + 2`` and writes all of them at edge ``u + 4``. Lookups accepted at
``u + 1`` and ``u + 3`` are refused by ``req_ready``. A lookup accepted at
``u + 2`` reads at ``u + 3`` and sees the contents from before the update. The
next update reads at ``u + 5`` at the earliest, after this one has written.

Training rule
~~~~~~~~~~~~~

From the data read at ``u + 2`` and the record's copy:

1. The correct way ``c`` is the lowest way whose entry is valid, holds the
   record's tag, and holds a target equal to the resolved target.
2. If there is no correct way, a victim ``v`` is chosen: the lowest invalid
   way, else the lowest way whose recent bit is clear, else way 0. Its entry
   is written as valid, with the record's tag and the resolved target. This is
   an allocation.
3. The trained way is ``c``, or ``v`` on an allocation.
4. The demoted way is the record's best way if the record had a hit and that
   way is not the trained way, else the record's runner-up if it exists and is
   not the trained way, else none.
5. In each weight row, the trained way's weight is incremented with saturation
   at +127, or set to +1 on an allocation, and the demoted way's weight is
   decremented with saturation at -128. Other weights are written back
   unchanged.
6. Recent bits: the trained way's bit is set. If that leaves all eight set,
   every other way's bit is cleared.

Squash
------

A squash is sampled at edge ``s`` when ``squash_valid`` is high in the cycle
before it, and registered at the east edge. It removes a range of allocations
from the youngest back to a named one, together with any request accepted at
edge ``s`` itself, which always counts as younger.

Allocations are counted in order since the core reset. Let ``T`` be the number
of allocations before edge ``s`` that have not been removed (the tail), and
``F`` the furthest tail reached so far. ``F`` is never smaller than ``T``, and
exceeds it only after a squash, until new requests take the tail past it again.
A request accepted at edge ``s`` and removed by that squash never advances
``F``.

- With ``squash_next`` high, ``squash_id`` is ignored and only a request
  accepted at edge ``s`` is removed.
- Otherwise ``squash_id`` names one of the 16 allocations ``F - 16`` to
  ``F - 1``, the one whose ID it equals. If fewer than that many allocations
  were made since reset and the named one does not exist, the whole squash is
  ignored, including for a request accepted at edge ``s``. An ignored squash
  is still registered: it holds ``req_ready`` low, blocks retirement at
  ``s + 1`` and counts in SQUASHES.
- When the named allocation ``p`` is older than the tail (``p < T``),
  allocations ``p`` to ``T - 1`` are removed as well, live or retired. When it
  was already removed (``p >= T``), only a request accepted at edge ``s`` is
  removed.

Removing an allocation means:

- a live record is freed, and its pending update is dropped (an issued update
  completes);
- a lookup in flight for it is killed, so it writes no record and its
  prediction is not loaded into the output registers at edge ``s + 1`` or
  later;
- its path bits are shifted back out of the history, one allocation a cycle
  from edge ``s + 1``, so that the history returns exactly to its state before
  ``p`` was accepted. The shift-back counts allocations ``p`` to ``T - 1``
  only, because a request accepted at edge ``s`` never reached the history.
  Bits shifted in at the top are 0, and lie above the longest length;
- the tail returns to ``p`` and the next request takes ID ``p mod 16``. If
  ``p`` is older than the head, the table is left empty with head and tail at
  ``p``.

A prediction loaded at edge ``s`` or earlier is not recalled. Such a prediction
is on the port in the cycle in which ``squash_valid`` is high or in the next
one, and fetch must drop it by its ID when it belongs to a removed allocation.
From edge ``s + 1`` on, no prediction of a removed allocation reaches the port.

A squash that names an allocation older than ``F - 16`` cannot be expressed.
The branch unit sends ``F - 16`` instead, and the history then keeps the path
bits of the older wrong-path requests, which costs accuracy and nothing else.

A squash and a resolve at the same edge are taken squash first. Squashes at
consecutive edges are taken in order, each against the tail that the one
before left.

Request ready
-------------

``req_ready`` in the cycle after edge ``c`` is high exactly when all of these
hold:

- the core domain is out of reset, the clearing sweep has ended and a
  configuration transfer has arrived since the reset;
- no squash was registered at ``c``;
- no history shift-back remains after edge ``c`` (a squash at ``s`` that
  undoes ``n`` allocations keeps ``req_ready`` low through edge
  ``s + n - 1``);
- no update was issued at ``c`` or at ``c - 2``;
- at most 15 records are live after edge ``c``.

Memory ports
------------

Every macro (the ``NUM_TABLES`` weight tables and the eight target-cache ways)
is enabled and written in the same cycles, with its own address. A macro
samples ``ce`` and ``we`` at a rising edge of ``clk``. At edge ``e`` they are:

.. list-table::
   :header-rows: 1

   * - Access at edge ``e``
     - ``ce``
     - ``we``
     - Row
   * - Lookup read, for a request accepted at ``e - 1``
     - 1
     - 0
     - ``index[t]``, the set
   * - Update read, for an update issued at ``e - 2``
     - 1
     - 0
     - the record's indices and set
   * - Update write, for an update issued at ``e - 4``
     - 1
     - 1
     - the record's indices and set
   * - Clearing sweep, ``e = r + 1`` to ``r + 256``
     - 1
     - 1
     - ``e - r - 1``, modulo 128 in the target cache
   * - None of these (idle)
     - 0
     - 0
     -

``r`` is the edge at which ``rslv_ready`` rises after a core reset, and
``req_ready`` rises at edge ``r + 257`` at the earliest. A request that a
squash removes at its own accept edge still makes its lookup read. The cases
never meet in one cycle, because ``req_ready`` refuses the requests whose read
would fall on an update slot.

From the second ``clk`` edge after ``rst_n`` falls until the sweep, ``ce`` and
``we`` are low. At the first edge an access that was already due may still take
place, and the sweep overwrites it. While ``scan_en`` is high both are low
(see Scan).

Reset
-----

Each reset is asynchronous, active low, and acts on its own domain alone. It is
synchronized in its domain by two flops that assert at once and release on the
second clock edge after the pin rises.

While the other domain runs, a reset must stay low long enough for the
handshakes between the domains to settle: ``ring_rst_n`` for at least 3 ``clk``
cycles plus 1 ``ring_clk`` cycle, and ``rst_n`` for at least 4 ``ring_clk``
cycles plus 1 ``clk`` cycle. A shorter pulse can leave the configuration or
counter handshake one round out of phase, so that a held copy is taken while
it changes. Every bound below assumes pulses of these lengths.

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain (``rst_n``)
     - Ring domain (``ring_rst_n``)
   * - Pin falls
     - ``req_ready`` and ``rslv_ready`` fall at once. ``pred_valid`` is low
       from the next ``clk`` edge. Records, pipeline, history, counters and
       the configuration copy are cleared.
     - ``ring_out`` is ``0x00`` from the next ``ring_clk`` edge. Configuration
       registers return to their reset values.
   * - In reset
     - No request or resolve is accepted. Squashes are ignored. The ring
       domain answers from its own registers, and STATUS shows the core in
       reset.
     - Symbols on ``ring_in`` are dropped. The core keeps running with its
       copy of the configuration.
   * - Pin rises
     - ``rslv_ready`` rises at the second ``clk`` edge. The clearing sweep
       writes every row of every memory (every bit 0), then
       ``req_ready`` rises once a configuration transfer has also arrived.
       That is within 300 cycles of the pin rising, or within 12 ring cycles
       plus 12 cycles if that is longer, or within 12 ring cycles plus 12
       cycles of ``ring_rst_n`` rising, if that is later.
     - Symbols are taken from the third ``ring_clk`` edge on. A frame whose
       header arrives at that edge or later is served. Body symbols of a
       frame that the reset cut pass unchanged and are ignored.

A transfer on a port in the cycle in which its reset pin falls may be lost.
Counter shadows in the ring domain keep their values while the core is in
reset and are refreshed once it runs again.

Register ring
-------------

``ring_in`` and ``ring_out`` carry one 8-bit symbol each ``ring_clk`` cycle.
The block is one hop: every symbol leaves on ``ring_out`` one ring cycle after
it arrives, changed only as described here. Bits 7 and 6 give the class of a
symbol.

.. list-table:: Symbol classes
   :header-rows: 1

   * - Bits 7:6
     - Class
     - Bits 5:0
   * - ``1x``
     - header
     - see the header table
   * - ``01``
     - body
     - six payload bits
   * - ``00``
     - gap
     - ignored (the idle symbol is ``0x00``)

A frame is eight symbols: a header and seven body symbols. The payload of the
first body symbol is the register address. The other six carry the 32 data
bits, least significant first, six to a symbol, and the last of them carries
bits 31:30 in payload bits 1:0 with 0 above.

.. list-table:: Header symbol
   :header-rows: 1

   * - Bit
     - Field
   * - 7
     - start, 1 in a header
   * - 6
     - write
   * - 5
     - done, set by the hop that served the frame
   * - 4:0
     - hop count

A header starts a frame wherever it arrives. A frame ends after its seventh
body symbol, or earlier at a gap or a header. A frame that ends early was cut
by a ring reset, at this hop or at one before it, and it is lost: no register
of any hop changes because of it, and a hop that serves it stops at the cut.
Body symbols that arrive while no frame is in progress pass unchanged and are
ignored.

A hop that sees a header with ``done`` clear:

- with a hop count of 0, serves the frame and passes it on with ``done`` set;
- otherwise passes it on with the hop count decremented.

A header with ``done`` set passes unchanged, and so does a served header's
hop count of 0. A served read leaves with the payloads of its six data symbols
replaced by the register's value. The value is copied into a holding register
at the ring edge that takes the address symbol, so all six come from one copy.
Only body symbols are replaced, so the gap or header of a cut stays in its
place, and a read that was cut before it reached the serving hop stays cut. A served write passes unchanged and writes the register
at the ring edge that takes its last data symbol, so a write that is cut
changes nothing. A write takes its value from data bits 7:0 alone, and
addresses are decoded on all six payload bits. Writes to read-only or unknown
addresses are ignored, and reads of unknown addresses return 0.

The sender of the ring sends any number of gaps between frames, or none. A
frame that comes back to it with a gap or a header among its eight symbols was
cut and is lost, and the sender sends it again. A write repeated in this way
is harmless, because a write that was served before the cut was applied whole
and the registers hold values.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - RW
     - 0x3
     - bit 0 prediction enable, bit 1 training enable
   * - 0x01
     - THRESHOLD
     - RW
     - 0x20
     - bits 7:0 low-margin threshold
   * - 0x02
     - STATUS
     - RO
     -
     - bit 0 core domain in reset, bit 1 configuration transfer pending
   * - 0x10
     - LOOKUPS
     - RO
     - 0
     - predictions on the port (cycles with ``pred_valid``)
   * - 0x11
     - HITS
     - RO
     - 0
     - predictions with ``pred_hit``
   * - 0x12
     - LOW_MARGINS
     - RO
     - 0
     - predictions with ``pred_low_margin``
   * - 0x13
     - MISPREDICTS
     - RO
     - 0
     - applied resolves with the mispredict bit
   * - 0x14
     - UPDATES
     - RO
     - 0
     - updates issued
   * - 0x15
     - ALLOCATIONS
     - RO
     - 0
     - updates that allocated a target entry
   * - 0x16
     - SQUASHES
     - RO
     - 0
     - squashes sampled while the core domain is out of reset

Register bits not listed read 0. The counters are 32 bits wide, wrap, and are
cleared by a core reset.

Configuration and counters cross between the domains by request and
acknowledge handshakes with two-flop synchronizers and held data. Both run
continuously while both domains are out of reset, and pause while the ring
domain sees the core domain in reset. A write to CONTROL or THRESHOLD reaches
the core copy within 16 ring cycles plus 12 ``clk`` cycles. A counter read
returns a value that the counter held at most 16 ring cycles plus 12 ``clk``
cycles before the read's address symbol arrived, never a mixture of two
values. The core copy of the configuration is cleared to the reset values by a
core reset and loaded again before ``req_ready`` first rises. A ring reset alone
returns the ring registers to their reset values, and the next transfer carries
those to the core. While the core domain runs, it arrives within 12 ring cycles
plus 12 ``clk`` cycles of ``ring_rst_n`` rising. A write that has not reached
the core copy when ``ring_rst_n`` falls may never reach it. After a ring reset the counters read 0 until the first
counter transfer arrives. While the core domain runs, it arrives within 10 ring
cycles plus 6 ``clk`` cycles of ``ring_rst_n`` rising.

The handshakes assume no ratio between the two clocks. ``ring_clk`` may run
slower or faster than ``clk``, in any phase, and every bound in this section
and in the Reset table holds. Timing is closed at the 10 ns of the Ports
table only.

STATUS bit 1 is set by a write to CONTROL or THRESHOLD, by a ring reset and
while the ring domain sees the core domain in reset. It clears once a copy
loaded after the last of these has been acknowledged by the core domain. It
clears within 16 ring cycles plus 12 ``clk`` cycles of the last write, or of
``ring_rst_n`` or ``rst_n`` rising. A STATUS read right behind a write shows 1. Both STATUS bits may read either way
for 3 ring cycles plus 2 ``clk`` cycles after ``rst_n`` changes, because they
pass through a synchronizer.

Scan
----

``scan_en`` is low in mission mode. While it is high:

- every clock gate is open, so every flop sees every edge of its clock;
- ``ce`` and ``we`` of every macro are low, so no memory is read or written;
- in the layout every flop but the four reset synchronizer flops shifts its
  chain. The RTL and the synthesized netlist have no chains, and there every
  register behind a clock gate loads its input at every edge instead.

Either way, after one edge of a clock with ``scan_en`` high, no flop of that
domain holds a defined value except the reset synchronizers. The memories keep
their contents. ``rslv_ready`` follows the core reset as in mission mode,
because it comes from a synchronizer flop. ``req_ready``, the prediction outputs
and ``ring_out`` are undefined while ``scan_en`` is high and in the cycle after
it falls.

The block returns to mission mode as at power-up. Both resets are asserted
while ``scan_en`` is still high and released after it has been low for at least
4 cycles of each clock. The first ``clk`` edge after ``scan_en`` falls may
still read or write a macro, from the undefined state, and the clearing sweep
of the core reset then clears every memory. From there on the block behaves as
after any reset of both domains.

The scan chains are stitched in the layout, so the RTL ties ``scan_out`` low. In
the layout each ``scan_out`` bit is the inverted output of the last flop of its
chain, which in mission mode holds data, so ``scan_out`` has no defined value
outside shift.

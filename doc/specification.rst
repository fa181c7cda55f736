Insch-ECMP specification
========================

Insch-ECMP is the MPLS entropy and flow-label hash balancer of one 800 Gb/s
pipeline slice. In every core cycle it can take a 128-byte header window and a
32-bit packet tag from the parser, and 16 cycles later it returns a 96-bit
result to the editor. The result names the member link and the next-hop index
on which the packet leaves, the hash that chose them, and whether the packet is
dropped. Throughput is one header per cycle (1.2 G lookups/s), which covers
800 Gb/s of 64-byte packets.

The top label selects a label entry, which names an ECMP group. The group
chooses one of up to eight weighted paths with hash A. The path owns a region
of a resilient bucket table, and hash B chooses the bucket, whose member is the
member link. A bucket changes its member only after an idle sweep has found it
unused for a whole walk, so live flows are never reordered.

The block is implemented flat in ASAP7 at 1.2 GHz with 26,655 cells after
synthesis and eleven fakeregfile_128x64 macros.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Name
     - Value
     - Meaning
   * - ``LABEL_DEPTH``
     - 16
     - Label positions scanned. Values from 10 to 16 are accepted, and the
       block is built with 16. Throughput does not depend on it.
   * - ``SWEEP_WORDS``
     - 128
     - Words walked by the sweep on each bucket macro. Only the bounded
       proof uses a smaller value.
   * - ``AXI_WAIT``
     - 64
     - Core cycles that a table access may wait for a macro slot.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``header_input``
     - Input registers. A header is accepted only while ``rst_n`` is high.
   * - ``stack_scanner``
     - Bottom-of-stack and ELI flags for every label position, and the
       positions of the first of each.
   * - ``key_builder``
     - Inner header realignment and the 320-bit key.
   * - ``crc_hash``
     - Parallel CRC-32 over the key. Two instances with different
       polynomials.
   * - ``label_lookup``
     - Local range check, label banks ``label_ram0`` to ``label_ram3``.
   * - ``group_select``
     - Group table ``group_ram``, weighted path choice.
   * - ``path_lookup``
     - Path tables ``path_ram0`` and ``path_ram1``.
   * - ``bucket_stage``
     - Bucket index, bucket loop and sweep, ``bucket_ram0`` to
       ``bucket_ram3``.
   * - ``result_output``
     - Result assembly, drop reasons and output register.
   * - ``control``
     - AXI4-Lite slave, staging and control registers on ``ctl_clk``.
   * - ``table_access``
     - Core-domain engine that performs table reads and writes for
       ``control``.
   * - ``clock_divider``
     - Clock gate that forms ``ctl_clk`` from ``clk`` and ``ctl_clken``.
   * - ``sram_128x64``, ``clock_gate``
     - Wrappers around the macro and the ``ICGx1_ASAP7_75t_L`` cell.

Pipeline
--------

Two chains run side by side from the input register. The hash chain needs the
whole header. The lookup chain needs only the top label in bytes 0 to 3, so its
first table read starts at once. The hashes join the lookup chain at the path
choice and at the bucket index.

The work of each row below is loaded into registers at core edge t+c, where
the header was loaded into the input register at edge t. The result register
is loaded at edge t+16, and the latency is exactly 16 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Hash chain
     - Lookup chain
   * - t
     - Input register (``hdr_data``, ``hdr_tag``, valid)
     - Same register
   * - t+1
     - Label flags, bottom-of-stack and ELI positions
     - Lookup enable sampled, local range check, bank and address
       registered
   * - t+2
     - Entropy label select, realignment first half, inner-header checks
       for every candidate offset
     - Label macro samples the address (selected bank only)
   * - t+3
     - Realignment second half, key select
     - Label entry register, with write bypass
   * - t+4
     - CRC first level
     - Group macro samples the address
   * - t+5
     - CRC second level, hash A and hash B registered
     - Group entry register
   * - t+6
     -
     - Prefix sums, total weight, path base + i for every member
   * - t+7
     -
     - Point registered
   * - t+8
     -
     - Compare, member choice, path macro and address registered
   * - t+9
     -
     - Path macro samples the address
   * - t+10
     -
     - Path entry register
   * - t+11
     -
     - Bucket index and drop state registered
   * - t+12
     -
     - Bucket macro samples the address (edge s of the bucket loop)
   * - t+13
     -
     - Bucket word register
   * - t+14
     -
     - Forwarding, image register, member select
   * - t+15
     -
     - Bucket macro writes the image, result assembly registered
   * - t+16
     -
     - Output register, ``res_valid`` and ``res_data``

Register boundaries inside the lookup chain may move for timing, provided the
latency stays 16, the bucket read stays at edge t+12 and its write at t+15.
The hash chain registers have no reset and no valid bit.

The lookup enable (``CTRL.lookup_enable``) is sampled at edge t+1. A lookup
that is disabled or dropped reads no further macro and writes no activity.
The discard route of the metal revision (section Metal revision) is the one
exception, because it is decided in result assembly after the bucket access.

Lookup function
---------------

Header and label stack
~~~~~~~~~~~~~~~~~~~~~~

Byte k of the header is ``hdr_data[8k+7:8k]``, and byte 0 is the first byte on
the wire. Word i is the big-endian 32-bit value of bytes 4i to 4i+3, and label
stack entry i is word i, with the label in bits [31:12], the traffic class in
[11:9], the bottom-of-stack bit S in [8] and the TTL in [7:0].

The scan covers positions 0 to ``LABEL_DEPTH`` - 1. The bottom of stack is the
first position b with S set. If no such position exists, the stack has no
bottom within the scan. An ELI is the first position i with label 7,
i <= ``LABEL_DEPTH`` - 2, and no S bit set at positions 0 to i. The entropy
label is then the label of word i+1. Label-7 words that lie after the bottom
of stack are payload and never count. When the bottom of stack is found, the
inner header starts at byte 4(b+1).

Key
~~~

The key is 320 bits, a 4-bit key type in bits [319:316] above 316 bits of
fields. The fields are concatenated in the order listed, the first named being
the most significant, and are right-aligned with zeros above them. The first
row that applies gives the key.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Type
     - Condition
     - Fields
   * - 1
     - ELI found
     - entropy label [19:0]
   * - 2
     - Bottom of stack found, inner version 6, flow label not zero
     - flow label [19:0], source address [127:0], destination address
       [127:0]
   * - 3
     - Bottom of stack found, version 4, IHL 5, not a fragment (MF 0 and
       offset 0), protocol 6 or 17
     - source [31:0], destination [31:0], protocol [7:0], source port
       [15:0], destination port [15:0]
   * - 4
     - Bottom of stack found, any other IPv4 header
     - source [31:0], destination [31:0], protocol [7:0]
   * - 5
     - Bottom of stack found, version 6, next header 6 or 17
     - source [127:0], destination [127:0], next header [7:0], source port
       [15:0], destination port [15:0]
   * - 6
     - Bottom of stack found, any other IPv6 header
     - source [127:0], destination [127:0], next header [7:0]
   * - 7
     - No bottom of stack within the scan, or inner version neither 4 nor
       6
     - labels of positions 1 to 15, position 1 first (300 bits)

In a type 7 key, positions at or beyond ``LABEL_DEPTH`` and positions after
the bottom of stack are zero. The top label is left out because it selects the
table entry and because 16 labels would leave no room for the key type.

The inner header fields are taken at these byte offsets from the inner header
start. Multi-byte fields are big-endian.

.. list-table::
   :header-rows: 1
   :widths: 25 37 38

   * - Field
     - IPv4
     - IPv6
   * - version
     - byte 0 [7:4]
     - byte 0 [7:4]
   * - IHL
     - byte 0 [3:0]
     -
   * - flow label
     -
     - byte 1 [3:0], bytes 2 and 3
   * - MF, fragment offset
     - byte 6 [5], then byte 6 [4:0] and byte 7
     -
   * - protocol, next header
     - byte 9
     - byte 6
   * - source address
     - bytes 12 to 15
     - bytes 8 to 23
   * - destination address
     - bytes 16 to 19
     - bytes 24 to 39
   * - source port
     - bytes 20 and 21
     - bytes 40 and 41
   * - destination port
     - bytes 22 and 23
     - bytes 42 and 43

Hash
~~~~

Both hashes are CRC-32 over the 320 key bits, key bit 319 first, without
reflection, with the register preset to 0xFFFFFFFF and no final XOR (the
CRC-32/MPEG-2 convention). CRC-A uses the polynomial 0x04C11DB7 and CRC-B
0x1EDC6F41. Hash A is CRC-A[31:16] and hash B is CRC-B[31:16]. Because the two
polynomials differ, the group level and the bucket level do not polarize.

For a type 1 key with entropy label 0x12345, CRC-A is 0xFD11D858 and CRC-B is
0xF61C036B, so hash A is 0xFD11 and hash B is 0xF61C.

Table selection
~~~~~~~~~~~~~~~

The label offset is (top label - ``LABEL_BASE``) mod 2\ :sup:`20`. The label
is local when the offset is below 512. The label bank is offset[8:7] and the
word is offset[6:0].

The label entry gives the group index. The total weight is the sum of the
eight 6-bit weights (9 bits), and the point is (hash A x total) >> 16. The
chosen group member i is the first whose prefix sum w\ :sub:`0` + ... +
w\ :sub:`i` exceeds the point. A weight of 0 marks an absent member, which is
never chosen, and a total of 0 drops the packet. The path index is
(path base + i) mod 256, its macro is index[7] and its word index[6:0].

The bucket index is (region base + (hash B & (2\ :sup:`size` - 1))) mod 2048,
where size is the path entry's region size limited to 11. The member link of
the result is the member field of that bucket, taken from the forwarded image
of the bucket loop, and the lookup sets the bucket's activity bit.

Tables
------

All eleven macros are fakeregfile_128x64 (128 words of 64 bits, one read port
and one masked write port). Both clock pins of every macro are on ``clk``.
The field layouts of every entry are given in the interface specification,
section Table entries.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 18 28

   * - Table
     - Macros
     - Entries
     - Macro select
     - Accessed by
   * - label
     - ``label_ram0`` to ``label_ram3``
     - 512
     - offset[8:7]
     - lookup reads, AXI writes and reads
   * - group
     - ``group_ram``
     - 128
     -
     - lookup reads, AXI writes and reads
   * - path
     - ``path_ram0``, ``path_ram1``
     - 256
     - index[7]
     - lookup reads, AXI writes and reads
   * - bucket
     - ``bucket_ram0`` to ``bucket_ram3``
     - 2,048 buckets in 512 words
     - bucket index [1:0]
     - lookup, sweep and AXI

Bucket index bits [1:0] select the macro, bits [3:2] the bucket within the
word and bits [10:4] the word, so the region of a path is spread over all four
bucket macros.

Tables are not cleared by any reset. A 64-bit entry is always written by one
macro write, so a lookup never sees half an entry. The macro returns X for a
read of a word that is written at the same edge, and no unit uses such data.
The label, group and path units take the write data in place of the read data
(write bypass), and the bucket macros use the forwarded image.

Bucket loop
-----------

Operations
~~~~~~~~~~

Each bucket macro serves one operation per cycle, which is a lookup, an AXI
access or a sweep step, with priority in that order. The header bus cannot
stall, so a lookup is never delayed. AXI accesses and sweep steps use cycles in
which no lookup addresses that macro.

An operation reads its word at edge s, registers the word at s+1 and registers
its image in the write-port register at s+2, and the macro writes it at s+3.
Because every operation has the same read-to-write distance, the write slot at
s+3 belongs to the operation that read at s, and the write port never
conflicts.

The core reset does not gate the write-port register. An operation whose image
has been registered writes at the next edge even while ``reset_q`` is 1. The
younger operations are dropped. A dropped AXI access has no effect, and
``table_access`` ends it with an error (section Table access).

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Operation
     - Image
     - Writes
   * - lookup
     - Word with the activity bit of bucket b[3:2] set. The member of that
       bucket goes to the result.
     - yes
   * - sweep step
     - For each of the four buckets with pending valid set and activity
       clear, outside the walker's first pass, member takes the pending
       member and pending valid is cleared. Every activity bit is cleared.
     - yes, whole word
   * - AXI write
     - (word & ~mask) | (data & mask), with the mask of the interface
       specification
     - yes
   * - AXI read
     - Word unchanged, returned to ``table_access``
     - no

Forwarding
~~~~~~~~~~

An operation that reads at s misses the writes of the operations that read at
s-1, s-2 and s-3 on the same macro, and the write of the one at s-3 coincides
with its own read, so a window of three is needed. Between s+1 and s+2 it
compares its word address with these
three, held in the write-port register and two history registers. It takes the
64-bit image of the youngest match that writes, and otherwise the registered
read data. It applies its own change to that word and passes the image on, so
every image is complete. The compare and select take exactly one cycle.

The outcome is that operations on one macro take effect in the order of their
read edges, as if each ran alone. An AXI read that meets a lookup of the same
word at the same read edge completes at once with the lookup's image.

Sweep and no-reorder rule
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bucket macro has its own walker with a word pointer (0 to
``SWEEP_WORDS`` - 1), an interval counter and a first-pass flag. The walker
runs while ``CTRL.sweep_enable`` is 1. While ``sweep_enable`` is 0 or
``reset_q`` is 1 it holds the pointer and the counter at 0 and the first-pass
flag set, so the sweep starts afresh when ``rst_n`` ends with
``sweep_enable`` set and when ``sweep_enable`` changes from 0 to 1.

The count is 1 in the cycle after a step issues and rises by one in each
cycle until it reaches ``SWEEP_INTERVAL`` (0 acts as 1), where it stops. A step
issues when the count has reached ``SWEEP_INTERVAL`` and neither a lookup nor
an AXI access uses the macro in that cycle. Steps that nothing delays are
therefore exactly ``SWEEP_INTERVAL`` cycles apart, and a delayed step never
brings the next one closer.

Software can write ``SWEEP_INTERVAL`` at any time, and the count is always
compared with the value in force. If the write is accepted at edge A and
``axi_bvalid`` rises at edge B, a step that reads its word at edge A+1 or
earlier uses the old value and one that reads at B+2 or later uses the new
value. For the reads in between the order is free. A step that is held back
keeps the count at which it stopped, and the cycles in which it waits are not
counted. If the new value is above that count, the count rises again from
there, and the step issues when it reaches the new value or in the first free
cycle after that. A step held back at an interval of 4 and raised to 40
therefore reads its word 36 cycles after the first read edge that uses 40, if
the macro is free then. If the new value
is at or below the count, the step stays due and issues in the next free
cycle. A write while the count is still rising acts in the same way, so the
next step follows the last one by the new value, or issues in the next free
cycle if the count has already reached it.

A ``CTRL`` write that changes ``sweep_enable`` acts in the same window. Steps
that read their word at A+1 or earlier follow the old value, and steps at B+2
or later follow the new one. When its macro is free, the first step of each
walker reads its word at edge E + ``SWEEP_INTERVAL`` + 2 (0 acting as 1),
where E is the first core edge at which ``rst_n`` is sampled high after a
reset, or B of the ``CTRL`` write that changes ``sweep_enable`` from 0 to 1.

The first pass ends when the pointer wraps from ``SWEEP_WORDS`` - 1 to 0, and
its steps clear activity and move no member. The first-pass flag is sampled
when a step issues and travels with the step, so a step issued in the first
pass never moves a member.

A bucket's member changes only in a sweep step that finds activity clear after
an earlier visit of the same walker. The earlier visit cleared activity, and
any lookup that read the word after it would have set activity again.
Between the last lookup of the bucket and its change therefore lies at least
one whole walk of ``SWEEP_WORDS`` x ``SWEEP_INTERVAL`` core cycles (131,072
cycles, about 109 us, at the reset interval). This is the no-reorder rule.
While ``lookup_enable`` is 1, AXI writes cannot change member or activity.
With lookups disabled they can, and the rule then covers only the moves made
by the sweep (interface specification, section Access). Lookups to one macro in every cycle hold its walker back, which only lengthens
the walk.

Table access
------------

``control`` passes each table access to ``table_access`` as registered signals
held until acknowledged, in a four-phase handshake. ``control`` raises
``request`` (with write flag, entry address, 64-bit data and byte strobes)
only while ``access_busy`` and ``acknowledge`` are 0 and drops it after seeing
``acknowledge``. ``table_access`` drops ``acknowledge`` after seeing
``request`` low. ``access_busy`` is 1 from the capture of a request until
``acknowledge`` has fallen, and also while ``table_access`` is in reset. At
most one access is outstanding in the block.

``table_access`` drives one shared access port into each table unit with a
start pulse, write flag, index, data, mask and an expiry level, and receives a
done pulse with an error flag and read data. Label, group and path writes
complete one cycle after the start. The cycle of the start pulse counts as
cycle 1 of the access, and expiry is raised in cycle ``AXI_WAIT``. An access
that is not served in that cycle completes with an error and no effect. The
bucket write restriction of the interface specification is applied in
``table_access`` with the value of ``lookup_enable`` at the capture of the
request. When ``table_access`` sees ``reset_q`` while an access waits for its
unit, it ends the access with an error itself, because the units drop their
pending access on ``reset_q``.

The control registers are ``ctl_clk`` registers inside ``control``, read
directly by the core logic.

Clocks and resets
-----------------

``core_clk`` is ``clk`` at 833 ps (1.2005 GHz), so it is no slower than
1.2 GHz. Every core register and both clock pins of all eleven macros run on
it. ``ctl_clk`` is the output of the clock gate in ``clock_divider``, an
``ICGx1_ASAP7_75t_L`` with its enable connected straight to the ``ctl_clken``
port, its test enable to ``scan_en`` and its clock to ``clk``. The cell's
latch samples ``ctl_clken``, so the gate passes exactly the core edges at
which the AXI master is clocked. The gate passes whole core pulses, so the
SDC defines ``ctl_clk`` at the ``GCLK`` pin of the gate in
``u_clock_divider`` as a clock generated from ``clk`` with edges 1, 2 and 5.
Its waveform is given in the integration notes, section Clocks. In shift
mode ``scan_clk`` (10 ns) is applied on ``clk`` and ``scan_en`` opens the
gate.

Both clocks come from one tree, so no crossing exists between them and no
synchronizer is used. Paths from ``ctl_clk`` to ``core_clk`` registers and
back are timed in one core period. AXI inputs feed only ``ctl_clk`` registers,
and AXI outputs come only from ``ctl_clk`` registers.

Both resets are active low and synchronous, and every register has a
synchronous reset or none, because ASAP7 scan flops have no asynchronous
reset.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Register
     - Resets
   * - ``rst_n``
     - ``reset_q <= !rst_n`` (core)
     - Pipeline valid bits, the four sweep walkers, the operations in the
       bucket loop that have not registered their image, and the pending
       access in each table unit
   * - (derived)
     - ``access_reset <= reset_q & core_hold`` (core, in ``table_access``)
     - ``table_access``
   * - ``axi_aresetn``
     - ``ctl_clk`` registers
     - AXI channel state, write and read staging, and the control registers
       ``CTRL``, ``LABEL_BASE`` and ``SWEEP_INTERVAL``

``header_input`` accepts a header at edge t when ``hdr_valid`` and ``rst_n``
are both 1 at that edge, and the later valid registers clear while
``reset_q`` is 1.

``control`` samples ``reset_q`` at every ``ctl_clk`` edge into ``core_hold``,
which has no reset and follows ``reset_q`` even while ``axi_aresetn`` is low.
While ``reset_q`` or ``core_hold`` is 1 at an edge, every ready output is
registered low. ``table_access`` enters reset one core edge after
``core_hold`` has risen, which is after a ``ctl_clk`` edge has already driven
the ready outputs low. Every transfer whose response has not been raised by a
``ctl_clk`` edge at which ``reset_q`` is 1 ends with SLVERR, and ``control``
drops its outstanding table request. ``control`` stores a register or a staged
word only at the edge at which it raises an OKAY response.

After ``axi_aresetn`` alone, ``control`` drops ``request`` and accepts nothing
until ``access_busy`` is low, while the request completes inside the core. The
minimum reset lengths and their derivation are in the integration notes,
section Resets, and the outcome for each transfer in the interface
specification, section Resets.

Floorplan
---------

The die is a 2:1 rectangle with its long edges north and south. The header
enters along the whole north edge, and the stack scanner, key builder and CRC
trees need bits from its whole width, so the north 60% of the core is kept
free of macros for that logic.

The eleven macros stand in one row along the south edge, in lookup order from
west to east: label banks, group, path, bucket banks. The top label arrives at
the west end of the north edge, above the label banks, and the result leaves
at the east end, above the bucket banks. The macros stay in R0 or MY, so that
their pins, all on one vertical edge in M4, face a routing channel of at
least 6 um. The label, path and bucket macros stand in mirrored pairs that
share a channel. ``group_ram`` faces the gap between it and ``path_ram0``,
which takes the clock, reset, AXI and test pins and the ``control`` logic.
The widths are derived in section Sizes and margins.

The pins are placed in the order given in the integration notes, section
Pins. The flow finds macros, pins and cells by query.

Power grid
~~~~~~~~~~

Standard cell rails are on M1 and M2. Straps on M5 and M6 at a pitch of
2.7 um run over the core and the macros, whose own supply is on M4 stripes.
Straps on M7, 0.288 um wide at a pitch of 5.4 um, join the M6 straps to the
top straps, because the M6 and M8 straps are both horizontal and outside the
macro row would never meet. The top straps on M8 and M9 are 1.6 um wide, are
fitted to the core edges and are the block's supply pins. The cut pitch is
0.078 um between M6 and M7 and 0.114 um between M8 and M9. Signals are routed
on M1 to M7 only.

Clock tree
~~~~~~~~~~

A single tree from ``clk`` drives every register, the ``ctl_clk`` gate and
the macro clock gates. It is built on M5 estimates, and its slew is held to
60 ps at every corner. The macro clock pins hang on the tree at least 40 ps
ahead of the registers that drive the macro inputs at the FF corner. At SS
the released tree gives them 85.1 ps or more (``runs/meco.rst``, section
Spares in the base). The macro's hold time of 55 ps (with derate), less 32 ps of
scan-flop clock-to-output at FF and plus 10 ps of hold uncertainty after the
ECO, needs a lead of 33 ps, so 40 ps leaves 7 ps after the ECO and 12 ps at
freeze. About 1,600 macro inputs therefore need no delay cells, and the macro
read paths gain the same time.

Each macro port is clocked only in the cycles that use it. ``sram_128x64``
puts an ICG cell in front of ``rclk`` and one in front of ``wclk``, enabled by
the port's own enable and by ``scan_en`` as test enable, so both ports see
every edge in shift mode. Every port enable is a register output
(``read_enable`` and ``write_enable`` in the table units, ``issue_valid`` and
``write_enable`` in each bucket lane), launched at edge t for the access at
edge t+1. The gate's latch is open while the clock is low, so the enable must
reach the gate before edge t+1 arrives there. The gates stand at the macro
pins, ahead of the macro branch's driver, so at SS they see the edge about
185 ps before the registers' mean. The enable path is one flop and one wire,
which left 410 ps of setup slack on the worst gate at the tree step, and sign-off
times it as the gate's setup and hold in functional mode. The macro model ignores an edge whose enable is low and a
missing edge alike, so the gating keeps the function.

The ICGx1 cannot drive the 25 fF clock pin within the slew limit, so the tree
step puts a BUFx12f after each of the 22 gates, with gate and driver beside
the pin. The gates of the two macros of a pin channel share a BUFx12 at the
foot of the channel, and the channels west and east of the clock pin share a
BUFx16f trunk beside it, which hangs on the port's net. Where a side's
channels reach more than 65 um from its trunk, those beyond half that reach
hang on a BUFx16f repeater beside the nearest of them. On the east side, whose
channels reach 78.7 um, one trunk net gave 77.3 ps of transition at the far
channel buffers on the tree step's estimates, and the repeater brings every
clock pin there under 60 ps. Its delay comes off the bucket macros' lead,
because the trunk cannot hang earlier than on the port's own net. The gates, drivers,
channel buffers and trunks are SLVT, because with the gate's delay in the
branch the LVT cells left the bucket macros 38 ps of lead at FF on placement
estimates. The lead is measured to the drivers' outputs.

Sizes and margins
-----------------

Timing is closed for setup at SS (0.63 V, 100 C) and for hold at SS and at FF
(0.77 V, 0 C). Setup uncertainty is 25 ps. Hold uncertainty is 5 ps at freeze
and 10 ps after the ECO. The maximum transition on data nets is 120 ps at
freeze and 90 ps after the ECO, and 60 ps on clock nets throughout. The
figures below come from synthesis and placement at ``LABEL_DEPTH`` 16.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Derivation
   * - Cycle
     - 833 ps, less 25 ps of setup uncertainty, about 90 ps of scan flop at
       SS (67 ps clock-to-output and up to 24 ps of setup) and 5% OCV on
       data and clock paths, leaves about 670 ps of logic and wire. Placed
       with scan, the clock gate and OCV, the worst path is the cycle 8
       compare in ``group_select`` into the read address of ``path_ram0``,
       with a WNS of +66.6 ps and a TNS of 0 at SS.
   * - Macro read
     - 218 ps clock-to-output, with 10% derate for the typical-only macro
       view, gives 240 ps (an estimate). The entry register with its write
       bypass follows within the same cycle.
   * - Long wires
     - Top label to the label banks and hashes to the south row are about
       80 um each. A register stage is moved onto them if needed, within
       the fixed latency.
   * - Latency
     - 16 cycles against the limit of 20, with 4 cycles of margin.
   * - Cells
     - 26,655 after synthesis (7,056 flops, 23 clock gates, eleven macros)
       and 30,374 placed, against a ceiling of 100,000. The size depends
       most on ``LABEL_DEPTH``, and 16 is the largest accepted depth and the
       nearest to the 50,000 cells first estimated. No logic is added to
       reach a size.
   * - Outline
     - 4,058 um2 of standard cells and 3,090 um2 of macros at 48%
       utilization needed about 14,890 um2 of core at the first RTL freeze.
       At 2:1 on the placement grid the core is 174.96 by 85.32 um (316
       rows, 47.88%), and a margin of 2.16 um gives a die of 179.28 by
       89.64 um. The outline is held at those rows since. The release 1.2
       netlist has 4,077 um2 of standard cells (48.0%), and placed, with
       buffers, taps and scan flops, the utilization is 54.8%.
   * - Macro row
     - Eleven macros 8.36 um wide take 91.96 um of the 174.96 um core width
       and leave 83.0 um. Five pin channels of 11.8 um between pin faces
       take 59 um, and 24.1 um remain for the gap between ``group_ram`` and
       ``path_ram0``. The row is 33.6 um tall, 39% of the core height.
   * - IR drop
     - At most 3% per rail, with 3 mW per macro assumed. Sign-off adds the
       3 mW to the macro view's own clock power of 1.345 pJ on each edge of
       both clock pins (about 6.5 mW per macro at 1.2 GHz with free-running
       clocks), so the figure is conservative. The macro clocks are gated
       by their port enables, which leaves about 2.8 of the 22 pins clocked
       per cycle on the workload. The flow's own
       estimate at placement is 2.4% on VDD and 2.0% on VSS, which is not
       sign-off's figure.
   * - Vt
     - LVT is free. SLVT is at most 35% of cells, against 9.9% after
       synthesis and 5.3% placed.
   * - Hold buffers
     - At most 8% of cell area. The goals of release 1.2 are derived in
       section Hold margins.
   * - Scan
     - 7,056 flops in 16 chains of 441, against at most 500 per chain.
   * - ECO
     - At most 3% of the standard cells added or resized, proved equivalent
       to the frozen netlist. Clock tree, macros, pins and placement stay
       frozen apart from local legalization.

Hold margins
~~~~~~~~~~~~

The record of release 1.1 (``runs/power.rst``, sections Hold buffers by step
and Hold buffers by endpoint class) shows what the hold buffers mend. The
header and tag inputs took 2,994 of the tree step's 4,211 buffers. Their
registers are clocked up to 17 ps after the reference register of the port
budget at FF, so each needs 25 to 40 ps of delay at SS, which a BUFx2 gives in
steps of 11 ps at FF. The scan hops took 440, and 359 of the 368 hops below
the margin joined two leaf clock nets. The flop-to-flop copies took 762, and
their worst routed shift is skew between neighbouring flops.

Three changes follow from it. After the tree, each chain is reordered so that
the flops of one leaf net follow each other, which cuts the hops between
leaves from 3,820 to 1,059. Hold repair may use the HB4xp67 delay cell, which
gives 28 ps at FF in 1.4 times the area of a BUFx2. The margins are derived
below. The tree builder's clustering was not changed, so the skew between
neighbouring flops, and the flop-to-flop buffers that it causes, remain as in
release 1.1.

Each step repairs hold to a margin over the 5 ps uncertainty. After routing,
the 5th percentile of the routed shift is -5.8 ps for the header inputs,
-3.1 ps for flop-to-flop copies and -2.2 ps for scan hops. Macro pins shift by
up to -12.4 ps but start 24 ps or more above the margin and take no buffer.
The ECO raises the uncertainty by 5 ps and repairs to 5 ps over it, so it
reaches every endpoint that is routed below 10 ps at freeze.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Step
     - Margin
     - Reason
   * - tree step, shift step
     - 10 ps
     - Keeps the 5th percentile of every repaired class at 4.2 ps or more
       after routing. The model of the record puts 37 endpoints below 5 ps
       and 268 below 10 ps, and at 12 ps it overstated the real count about
       three times, so the ECO reaches about 90 to 270 endpoints.
   * - route step (global route)
     - 6 ps
     - Catches the endpoints that global route reads more than 4 ps below
       the tree step's margin.
   * - closure (routed parasitics)
     - 6 ps
     - Repairs the tail below the ECO's own margin, so that the closure's
       route leaves every endpoint above 0 at freeze.

With one delay cell an endpoint, the ECO adds about 90 to 270 hold cells,
which with the 200 other edits of release 1.1 come to 0.8 to 1.3% of the
standard cells. That leaves a reserve of at least 1.7% (about 600 cells) of the
3% budget. A lower margin saves little. Trial tree steps on the release 1.2
netlist with BUFx2 inserted 4,150 hold buffers at 6 ps and 4,644 at 10 ps,
while the model's ECO reach grows from 268 to 374 endpoints.

The freeze revision may hold at most 1,700 hold cells. A trial tree step at
10 ps with the delay cell inserted 1,546 and the shift step 82, and the route
step and the closure may each mend the 37 endpoints that the model puts below
5 ps. The tapeout revision may hold at most 5.98% of the cell area in hold
cells, as release 1.1 did. ``make signoff`` checks both goals with the cell
mix check.

RTL freeze
----------

Release 1.2 freezes the RTL at commit dc8c17d. It replaces the freeze of
releases 1.0 and 1.1 (commit 0070445) because the power record of release 1.1
(``runs/power.rst``) shows that the macro clocks drew 71 of the 133 mW while
2.76 of their 22 pins were enabled per cycle. The change gates the clock of
each macro port by its enable (section Clock tree) and brings ``scan_en`` to
the memory wrappers as their test enable. The function, the ports, the
testbench and the outline of 179.28 by 89.64 um are unchanged.

ECO revision
------------

The ECO revision ``insch_ecmp_eco`` is made from the frozen routed database
``final.odb`` by the scripts in ``eco/``, and the frozen flow is left as it
is, so that make still rebuilds the frozen database. The ECO changes no
function, so it has no RTL patch. Its margins are in
``eco/insch_ecmp_eco.sdc``, which is read after each mode's SDC. It raises
the hold uncertainty to 10 ps and lowers the data transition limit to 90 ps,
and it keeps the setup uncertainty and the clock transition limit.

The edits are made in shift mode and then in functional mode, each in its own
session, on the frozen database's extracted parasitics. First the driver of
every net over the 90 ps limit less 2% goes to its SLVT twin, in rounds,
because a faster driver also sharpens the next stage's input. The twin has the
same footprint and pins, so no wire changes. The guard is small because the
frozen nets keep their wires and the flow's extraction gives the same
transition as sign-off on them. Nets still over that limit are then repaired
by resizing and buffering, and hold to 5 ps over the new uncertainty. Only new
and resized cells may move in legalization. A resized cell that legalization
moves gets its frozen master and place back and is kept from resizing, and
the next repair buffers its net, so that no frozen cell moves at all. A flop
is never resized to another footprint, because its clock pin would move.

Only the following nets are routed again, and every other wire stays as
frozen. The rule is applied to the edit database before the route, and the
count that it gives is the goal on ``nets_rerouted``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Nets
     - Cause
   * - Every net of a cell that an edit adds, moves or gives another footprint
     - The net has no wires after the edit (an SLVT twin keeps its wires).
   * - Every signal net with a frozen M1 or M2 wire, V1 via or V2 via over such
       a cell
     - The wire covers the cell's pins.
   * - Every signal net whose frozen M2 wire ends on the M2 bar of an SDFH scan
       pin at the edge of a routing window (seven global-route cells), with no
       V1 via on one of that pin's access points
     - The router rebuilds the net's connection to that pin and stops with
       DRT-1231.
   * - The held net of a pin on which the first pass's router still stops
       with DRT-1231, after which the pass starts again (at most three times)
     - The rule above does not find every such wire end (``hash_b[3]`` SE in
       the release 1.2 clone run).

Clock nets are never routed again. Before the route, an added cell that lies
under a clock net's M1 or M2 wire or lowest via moves to the nearest free sites
clear of them, within three rows. The route runs in a session of its own
(``eco/route_nets.sh``), in which every other net keeps its wires as fixed
wiring. The router does not rip fixed wiring up and checks every rule against
it. The new wires are then copied into the edit database, and each pass ends
with a design rule check of the merged database. The routed nets of a marker
are routed again in the next pass, and an added cell at a marker with a held
net moves a row. No further net is released after the first pass.

After the route, the driver of each net over the limit less 2% on the routed
parasitics goes to its SLVT twin. Buffers for the nets that stay over the
limit and hold repair on the routed parasitics follow, and their nets are
routed by the same rule. Where nothing is left to repair, no net is routed.
The route of every signal and clock net, which release 1.0 used, stays behind
``make eco ECO_IN_PLACE=0`` with its margin of 5% on the transition limit.

The revision has its own sign-off configuration,
``signoff/insch_ecmp_eco.toml``, with the same limits. Its reference netlist
is the frozen layout's netlist, against which equivalence is proved. Its
``[frozen]`` table keeps the ports, the logic apart from sizes and buffers,
the clock tree, the placement of every frozen cell, the pins, their order and
the outline. Goals hold the added and resized cells to 3% of the frozen
standard cells and the nets routed again to the count of the rule above. After the ECO, setup and hold of both modes at SS and FF are
reported in ``build/flow/reports/eco_final_func.txt`` and
``eco_final_shift.txt``.

Spare cells
-----------

The base holds spare cells so that a late change of function can be made in
metal alone. They are placed by ``flow/spares.tcl`` after global placement
and before the clock tree, in clusters of one tie cell, the gates below and
one scan flop. Every gate input is tied to the ``TIELOx1`` of its own
cluster, every gate output is open, and the gates and tie nets are kept from
resizing and removal. The flop's data input is tied too. Its clock pin is on
``clk``, so that the tree gives it a leaf, and the chains take it in like any
other scan flop. Using a spare flop later therefore adds no clock sink.

.. list-table:: Cluster mixes (LVT)
   :header-rows: 1
   :widths: 30 35 35

   * - Cell
     - General cluster
     - Patch cluster
   * - ``INVx1``
     - 2
     - 2
   * - ``NAND2x1``
     - 2
     - 7
   * - ``NOR2x1``
     - 2
     - 3
   * - ``AOI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - 1 each
     - 1 each
   * - ``OAI21x1``
     - 1
     - 2
   * - ``BUFx2``, ``BUFx4``, ``HB1xp67``, ``HB2xp67``
     - 1 each
     - 1 each
   * - ``SDFHx1``, ``TIELOx1``
     - 1 each
     - 1 each
   * - Cells
     - 17
     - 24

The patch clusters are sized from the trial of the discard route on the
release 1.2 tapeout netlist (``runs/meco.rst``). That patch took 3 ``INVx1``,
14 ``NAND2x1``, 6 ``NOR2x1``, 3 ``OAI21x1`` and one ``BUFx4`` within about
10 um of the result assembly registers. Four patch clusters stand 6 um around
the centroid of those registers at global placement, and they hold 28
``NAND2x1``, 12 ``NOR2x1``, 8 ``INVx1``, 8 ``OAI21x1`` and 4 ``BUFx4``, which
covers that patch twice. The 24 general clusters are spread over 20 um tiles
of the core in proportion to the standard cells that global placement put in
each tile, so that they are denser where the logic is. The 504 spare cells
are about 1.5% of the placed cells of the routed base.

Metal revision
--------------

The metal revision ``insch_ecmp_meco`` adds the discard route (interface
specification, section Headers and results) to the tapeout revision by
rewiring spares.
The base layers, every cell and its place, the clock tree, the pins and the
outline are those of ``eco.odb``. The released ``rtl/``, ``model/`` and
``tb/`` stay as they are, so that make still rebuilds the base and the held
testbench still judges it. The change is one patch, ``eco/discard_route.patch``,
to the RTL, the reference model and the testbench, which ``make meco-source``
applies to copies in ``build/meco/source``. The revision's design file,
``eco/insch_ecmp_meco.json``, names those copies, and its testbench adds the
run ``+test=discard_route``.

The patch changes the next state of ``assembled[10:0]`` in result assembly
and nothing else. The registers are found by an inductive equivalence proof
between the released and the patched RTL (``eco/changed_registers.tcl``). The
patch logic is written against the base netlist in ``eco/discard_patch.v``.
Its inputs are the D net of ``assembled[0]``, which is the inverted forward
term, and the QN nets of ``next_hop_14`` and ``reason_14``. Its outputs are
``not_send`` and the new reason bits. ``not_send`` replaces the forward term at
``assembled[0]`` and at the seven gates that clear the member link, and the
reason bits drive ``assembled[3:1]``. The next-hop bits need no change,
because a discard route's next hop is already 0. The patch logic is mapped by
ABC onto the spare kinds alone (``eco/patch_synth.tcl``). ``eco/meco.tcl``
places each gate on the nearest free spare of its kind whose box no clock
wire on M1 or M2 covers, in order from the inputs, each gate's place being
the mean of the pins that it joins. An output with more than four loads is
driven through a spare ``BUFx4`` among them. No cell is added, moved or
resized.

The patch's nets, the tie nets that it releases and the nets whose pins
change are routed again by the route in place of the ECO revision
(section ECO revision), with every other wire held. The signal nets whose M1
or M2 wires or V1 or V2 vias cover a used spare's pins are released by the
same rule. The rule's count before the route is the goal on
``nets_rerouted``. The revision changes the masks M1 to M4 and V1 to V3 only.
The route in place wires the patch on M2 to M4, and each new V1 via lands on
M1 (``scripts/mask_diff.py`` reads the changed masks off the DEFs of the two
revisions). ``[frozen]`` in ``signoff/insch_ecmp_meco.toml`` keeps the base
layers, ports, pins, pin order, outline and clock tree, and holds V4 and every
mask from M5 up by ``layers``. The limits are those of the ECO revision (10 ps of hold
uncertainty, 90 ps of data transition, 60 ps at every clock pin, every port
budget), and timing is closed by the choice and wiring of spares alone.
Equivalence is proved against the plain synthesis of the patched RTL
(``build/meco/synth.v``), with scan as inserted at layout, ``scan_en`` held at
0 and the scan ports listed.

Verification
------------

The reference model is ``model/insch_ecmp_model.py``. It computes the
expected result of each header from this specification.

Model checking
~~~~~~~~~~~~~~

The bucket loop of one macro is model-checked in Murphi by two models, which
``make model`` runs with two threads. ``model/murphi/bucket_ops.m`` treats
each operation as a message that reads its word, forms its image and writes
it, without cycle timing. ``model/murphi/bucket_pipeline.m`` follows the
pipeline cycle by cycle, with the write-port and history registers, the
forwarding compare, the sweep counter and the wait limit. Both check that
every image equals the word that the operations give when run one at a time
in read order, that the macro holds that word whenever nothing is in flight,
and that a member changes only after an idle walk. The operation model also
checks the owner of every write slot, that a reset leaves no partial write
and that at most one AXI access is outstanding. The pipeline model also
checks that no operation uses undefined or stale read data, that an AXI
access waits at most ``AXI_WAIT`` and that a due sweep step loses at most one
free cycle.

Both models use one bucket macro of two words with one bucket per word, a
1-bit member, a forwarding window of three, ``SWEEP_INTERVAL`` 1 and
``AXI_WAIT`` 2.

.. list-table::
   :header-rows: 1
   :widths: 30 25 15 30

   * - Model
     - States
     - Time
     - Result
   * - ``bucket_ops.m``
     - 22,361,044
     - 148 s
     - No error found
   * - ``bucket_pipeline.m``
     - 18,475,130
     - 220 s
     - No error found

``make model-faults`` turns off one rule at a time, and each must give an
error.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Model
     - Fault
     - Error
   * - ``bucket_pipeline.m``
     - ``WINDOW`` 2
     - undefined or stale read data used
   * - both
     - ``FIRST_PASS_RULE`` false
     - member changed within the idle walk
   * - ``bucket_ops.m``
     - ``SOFTWARE_DRAIN`` false
     - member written under a lookup in flight

The models leave out two or more buckets per word (that run exceeded 30
minutes), pending member values other than 1, changes of ``SWEEP_INTERVAL``
during a walk, the label, group and path write bypass, the AXI channels and
the ``ctl_clk`` handshake. The pipeline model also leaves out
``lookup_enable`` 0. Bounded-wait invariants stand in for unbounded liveness.
The pipeline model lets lookups reach the bucket stage right after a reset,
which is more than the design allows.

The models found or forced the following rules.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Finding
     - Rule in
   * - Without the first-pass rule, a member moves three cycles after the
       bucket's last lookup (a pending write, a lookup, a sweep visit,
       ``sweep_enable`` 1, 0, 1, and the visit that moves). This is DR7.
     - Sweep and no-reorder rule
   * - With a forwarding window of two, the operation at s uses the
       undefined read of the word that the operation which read at s-3
       writes at s.
     - Forwarding
   * - The first-pass flag is sampled when a step issues and travels with
       it.
     - Sweep and no-reorder rule
   * - The interval counter counts every core edge and restarts at 0 at the
       issue of a step.
     - Sweep and no-reorder rule
   * - Reset does not gate the write-port register. Younger operations are
       dropped, and a dropped AXI access ends with an error.
     - Operations, Table access
   * - The ``lookup_enable`` restriction applies when an access starts, and
       software waits 16 core cycles after clearing ``lookup_enable`` before
       it writes member or activity bytes.
     - Table access, and the interface specification, section Access

Bounded proof
~~~~~~~~~~~~~

The no-reorder rule and the data of the bucket loop are proved on the RTL of
``bucket_stage``, with ``sram_128x64`` and the macro model, by SymbiYosys in
``formal/`` (``make formal``). The proof reads its own model of the clock gate
(``formal/ICGx1_ASAP7_75t_L.v``), which passes the clock unchanged, because
the macro model ignores an edge whose enable is low just as it ignores a
missing edge. The proof therefore covers the port enables at the macro pins,
and the testbench covers the gate itself, whose simulation model is the
kit's. The checker follows one word of macro 0 in a
shadow copy. ``SWEEP_WORDS`` is 2 and ``SWEEP_INTERVAL`` is free within 6 to 8
and may change in any cycle, so a walk takes at least 12 cycles.
``core_reset`` and ``sweep_enable`` are free in every cycle, which allows
resets shorter than specified and makes the environment harder.

.. list-table::
   :header-rows: 1
   :widths: 14 26 40 20

   * - Task
     - Engine
     - Property
     - Result
   * - ``order``
     - abc pdr, unbounded
     - A member changes only when at least 12 cycles have passed since the
       last lookup of its bucket
     - PASS, 20 s
   * - ``data``
     - smtbmc z3, k-induction with k = 12
     - Images, the stored word, the member and table reads equal the shadow
     - PASS, 55 s
   * - ``cover``
     - smtbmc yices, depth 44
     - The seven covers below
     - all reached
   * - ``fault_first``
     - as ``order``, without the first-pass rule
     - expected to fail
     - FAIL at step 20 (a member moves 11 cycles after its lookup)
   * - ``fault_forward``
     - as ``data``, with a forwarding window of two
     - expected to fail
     - FAIL at step 9

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Cover
     - Step
   * - Table access that ends with an error
     - 3
   * - Table read served from the lookup's image
     - 6
   * - Forward from the write three cycles back
     - 8
   * - Member move after a whole idle walk
     - 24
   * - Member move exactly 12 cycles after the lookup, so the bound is tight
     - 24
   * - Member move after a lookup, a reset and a restart
     - 30
   * - The same with the interval held at 8
     - 36

``order`` and ``data`` hold at every depth, so the depth matters only for the
covers. It is argued from the longest behaviour of interest, as in Bounded
proof depth, section 2. At the longest interval I = 8, with reset at steps 0
and 1, visit k of word 0 issues at step 2 + (k+1)I and changes the shadow
four steps later. The move at the second visit lands at step 6 + 3I = 30.
A lookup, a reset, the restart, the first pass and the move end at step
12 + 3I = 36, and the macro write lands one step later. Depth 44 leaves seven
steps of margin for sweep steps that lookups delay.

The proof leaves out lanes 1 to 3, the words other than the tracked one,
other values of ``SWEEP_WORDS``, intervals outside 6 to 8 (0 acting as 1
among them) and ``lookup_enable`` 0. ``table_access``, ``control`` and the
rest of the pipeline are replaced by free inputs.

Testbench
~~~~~~~~~

The top-level testbench is self-checking and is written from the
specification. Each run is selected by a plusarg, and sign-off runs them with
``+period_ns=0.833``. Tables are not cleared by reset, so the bench learns
the state of an entry that nothing has written from its first read.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``+test=headers``
     - Every key type, ELIs at every depth, label-7 words after the bottom
       of stack, fragments and options, a 16-label stack without bottom of
       stack, labels outside the local range
   * - ``+test=weights``
     - Weighted path choice, absent members, total weight zero
   * - ``+test=sweep``
     - Member changes only after an idle walk, restarts by ``rst_n`` and by
       the enable, pending writes from AXI during lookups, and the case
       ``sweep_interval_held``, in which ``SWEEP_INTERVAL`` is raised from 4
       to 40 and then lowered while a step is held back, with lookups that
       bracket the edges at which the held step may issue
   * - ``+test=table_race``
     - Four-state run with one LSP at full rate while its label, group and
       path entries are rewritten, and AXI reads of group and bucket words
       under one flow at full rate
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic and in each cycle of an AXI write and
       read, and an access in the first cycle after it
   * - ``+test=reset_axi``
     - ``axi_aresetn`` alone with a request outstanding, then a read, and
       the reset of the control registers
   * - ``+test=reset_both``
     - Both resets at their minimum lengths, together and in either order,
       from a random state
   * - ``+test=clock_phase``
     - ``ctl_clk`` edges against a master clock formed from the
       ``ctl_clken`` definition, after ``rst_n`` released on odd and even
       core edges and after shift mode
   * - ``+test=workload``
     - Sustained traffic at one header per cycle, printing ``FIGURE
       lookup_rate_gps`` and ``FIGURE latency_cycles`` and giving the
       activity for power
   * - ``+test=registers``
     - Register map, reset values, unmapped addresses, staging and the
       bucket write restriction
   * - ``+test=random +seed=1``
     - Random headers and AXI traffic against the reference model

The directed bench, ``tb/insch_ecmp_directed_tb.sv``, stands beside the main
bench and is also written from the specification. Its AXI4-Lite master drives
the inverse of each address, data and strobe payload while the channel's
VALID is low, before the offer and after the handshake. Its own lookup model
works on the tables that it writes and compares every field of each result.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``+test=boundaries``
     - Member boundaries at the closest approach of the point (section
       Table selection). For a total T and a boundary S, hash A
       floor((S x 2\ :sup:`16` - 1) / T) gives the largest product below
       S x 2\ :sup:`16`, and the next hash the smallest at or above it; both
       are looked up, and must reach the members on either side. For each of
       22 totals, one boundary is placed where the product comes closest
       below and one where it comes closest above. The totals take every
       value of each octal digit of the total and include 292 and 504. The
       run has 41 boundaries and 82 lookups, and the closest products lie 1
       below and 0 above. A flow's hash A is set through its entropy label,
       in which hash A is affine.
   * - ``+test=idle_payload``
     - Writes of every control register (with partial strobes) and of an
       entry of each table, and bucket words with partial strobes, each
       read back. The address is offered up to three ``ctl_clk`` cycles
       before or after the data, in seven skews.

Sign-off counts the directed bench as an extra bench in its coverage and
mutant checks, but not in its bench check and not at a release, where only
the main bench binds. ``make directed`` builds it with Verilator and runs
both runs. Sign-off's faults check plants two one-line faults, each from a
patch in ``tb/faults/``, that the main bench lets pass, and each must make
``scripts/directed.sh`` fail on its run.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Fault
     - Change
     - Shown by
   * - ``digit4_row_low_bit``
     - ``group_select``: a row of the product of hash A and the total whose
       octal digit is 4 gains its low bit, so the product is 1, 8 or 64
       high (or their sum) where digit 0, 1 or 2 of the total is 4
     - ``+test=boundaries``: the products of totals 33, 257 and 292 that
       lie 1, 1 and 4 below a boundary cross it
   * - ``write_data_outside_handshake``
     - ``control``: write data and strobes are taken at every ``ctl_clk``
       edge except the W handshake
     - ``+test=idle_payload``: registers and entries read back the
       inverted payload

Confined to digit 0 (bits [2:0] of the total equal to 4), that fault could
show at no output: it adds 1 to the product of an even total, which is
even, and an even product never lies 1 below a multiple of
2\ :sup:`16`.

The sign-off groups lock, design, bench, mutants, coverage and faults
(``make function``) pass. The results are these, from ``make function`` on
commit d54316e. CI on commit c99aa42, whose directed bench judges results
only once both resets have acted, gave the same bench, coverage, mutant and
fault results.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Result
   * - bench
     - 14 of 14 items (the eleven runs and the checks of the instance, the
       clock and the reset)
   * - ``FIGURE lookup_rate_gps``
     - 1.2005 (6,000 results in 6,000 cycles at 0.833 ns)
   * - ``FIGURE latency_cycles``
     - 16
   * - mutants
     - 2 of 2 items. 30 of 30 are caught over all modules and 19 of 20 in
       control logic, so both bars are met.
   * - mutant 95
     - ``bucket_stage`` lane 0 ``sweep_count`` bit 3 stuck at 1, caught by
       the case ``sweep_interval_held`` of ``+test=sweep``. The held count
       reads 12 instead of 4, so after the raise to 40 the step issues 8
       cycles early, before the first lookup of the held word.
   * - mutant 104 survives
     - ``control`` ``collect_read`` stuck at 0. It matters only if the
       master drops ``ARVALID`` before the handshake, which AXI forbids.
   * - coverage
     - 6 of 6 items; 100% of lines and branches by the main bench alone
   * - faults
     - 2 of 2 items: ``digit4_row_low_bit`` fails ``+test=boundaries`` and
       ``write_data_outside_handshake`` fails ``+test=idle_payload`` of the
       directed bench, and both runs pass without the faults

The four-state check (``make xcheck``, Icarus) runs ``tb/x_check_tb.v`` with
one LSP at full rate and gives 1,200 results, 129 writes and 60 reads with no
unknown result and no unknown AXI output. It fails on an unwritten group
entry.

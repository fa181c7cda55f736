Insch-ECMP interface
====================

Insch-ECMP takes one header per core cycle on a valid-only bus and returns one
result per accepted header, in header order, exactly 16 core cycles later. Its
tables and control registers are loaded through an AXI4-Lite slave on
``ctl_clk``, the core clock divided by two. Every output is driven by a
register, and no combinational path runs from an input to an output.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 13 56

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 833 ps. Carries ``scan_clk`` (10 ns) in shift mode.
   * - ``rst_n``
     - in
     - 1
     - core_clk
     - Core reset, active low, synchronous
   * - ``ctl_clken``
     - in
     - 1
     - core_clk
     - Control clock enable, high in the core cycle before each ``ctl_clk``
       edge
   * - ``hdr_valid``
     - in
     - 1
     - core_clk
     - A header is offered in this cycle
   * - ``hdr_data``
     - in
     - 1024
     - core_clk
     - Header window. Byte k is ``hdr_data[8k+7:8k]``, and byte 0 is the
       first byte on the wire.
   * - ``hdr_tag``
     - in
     - 32
     - core_clk
     - Packet tag, returned with the result
   * - ``res_valid``
     - out
     - 1
     - core_clk
     - High for one cycle with each result
   * - ``res_data``
     - out
     - 96
     - core_clk
     - Result, meaningful only while ``res_valid`` is 1
   * - ``axi_aresetn``
     - in
     - 1
     - ctl_clk
     - Control reset, active low, synchronous
   * - ``axi_awvalid``
     - in
     - 1
     - ctl_clk
     - Write address valid
   * - ``axi_awready``
     - out
     - 1
     - ctl_clk
     - Write address ready
   * - ``axi_awaddr``
     - in
     - 16
     - ctl_clk
     - Write byte address. Bits [1:0] are ignored.
   * - ``axi_wvalid``
     - in
     - 1
     - ctl_clk
     - Write data valid
   * - ``axi_wready``
     - out
     - 1
     - ctl_clk
     - Write data ready
   * - ``axi_wdata``
     - in
     - 32
     - ctl_clk
     - Write data
   * - ``axi_wstrb``
     - in
     - 4
     - ctl_clk
     - Write byte strobes
   * - ``axi_bvalid``
     - out
     - 1
     - ctl_clk
     - Write response valid
   * - ``axi_bready``
     - in
     - 1
     - ctl_clk
     - Write response ready
   * - ``axi_bresp``
     - out
     - 2
     - ctl_clk
     - Write response, OKAY (0) or SLVERR (2)
   * - ``axi_arvalid``
     - in
     - 1
     - ctl_clk
     - Read address valid
   * - ``axi_arready``
     - out
     - 1
     - ctl_clk
     - Read address ready
   * - ``axi_araddr``
     - in
     - 16
     - ctl_clk
     - Read byte address. Bits [1:0] are ignored.
   * - ``axi_rvalid``
     - out
     - 1
     - ctl_clk
     - Read data valid
   * - ``axi_rready``
     - in
     - 1
     - ctl_clk
     - Read data ready
   * - ``axi_rdata``
     - out
     - 32
     - ctl_clk
     - Read data, 0 with SLVERR
   * - ``axi_rresp``
     - out
     - 2
     - ctl_clk
     - Read response, OKAY (0) or SLVERR (2)
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Shift enable. Held low in functional mode.
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - Scan chain outputs

Headers and results
-------------------

A header is accepted at a core edge at which ``hdr_valid`` and ``rst_n`` are
both 1. The bus has no ready, and a header can be accepted at every edge. A
header accepted at edge t gives its result, with ``res_valid`` high, right
after edge t+16. The headers that give no result because of ``rst_n`` are
defined in the integration notes, section Resets. Every other accepted header
gives exactly one result.

.. list-table:: Result (``res_data``)
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Value
   * - [95:64]
     - tag
     - ``hdr_tag`` of the header
   * - [63:48]
     - hash B
     - CRC-B[31:16] of the key
   * - [47:32]
     - hash A
     - CRC-A[31:16] of the key
   * - [31:12]
     - next-hop index
     - From the path entry, 0 when dropped
   * - [11:4]
     - member link
     - {0, bucket member[6:0]}, 0 when dropped
   * - [3:1]
     - drop reason
     - Table below
   * - [0]
     - drop
     - 1 when the drop reason is not 0

The tag and both hashes are valid in every result. The key, the hashes and
the choice of group member, path and bucket are defined in the specification,
section Lookup function. The first reason that applies is reported, and a
lookup dropped with reasons 1 to 6 reads no further macro and writes no bucket
activity.

A lookup that reaches a valid path entry with next-hop index 0 is a discard
route. The metal revision drops it with reason 7, next-hop index 0 and member
link 0. This decision is taken in result assembly at edge t+15, after the
bucket access, so that the change is confined to result assembly. A lookup
dropped with reason 7 has therefore read every table and has set its bucket's
activity bit as a forwarded lookup does, and reasons 1 to 6 take priority over
it. Releases up to 1.2 and the freeze and ECO revisions never report reason 7.
They forward such a lookup with next-hop index 0 and its bucket's member.

.. list-table:: Drop reasons
   :header-rows: 1
   :widths: 10 60 30

   * - Code
     - Reason
     - Macros read
   * - 0
     - Not dropped
     - label, group, path, bucket
   * - 1
     - Lookups disabled (``CTRL.lookup_enable`` 0 at edge t+1)
     - none
   * - 2
     - Top label outside the local range
     - none
   * - 3
     - Label entry not valid
     - label
   * - 4
     - Group entry not valid
     - label, group
   * - 5
     - Total weight of the group is 0
     - label, group
   * - 6
     - Path entry not valid
     - label, group, path
   * - 7
     - Discard route (next-hop index 0), metal revision
     - label, group, path, bucket

Control interface
-----------------

The slave follows AXI4-Lite with a 16-bit byte address and 32-bit data, and
has no protection signals. Address bits [1:0] are ignored. The slave serves
one transfer at a time and starts the next one only after the response
handshake of the previous one, while the core is out of reset and no earlier
table access is still in the core. Its ready outputs are
registered and rise only after the slave has seen a VALID. Both write ready
outputs rise together when ``axi_awvalid`` or ``axi_wvalid`` is seen, and
each stays high until its channel has been taken. The address and data of a
write can come in either order, and a write counts as accepted at the edge at
which the later of the two is taken. An address, write data and write strobes
are taken only at the handshake of their channel, so their values while the
channel's VALID is low have no effect. A transfer takes about 4 to 6
``ctl_clk`` cycles when its table is free.

Every accepted transfer gets exactly one response, except those cut off by
``axi_aresetn`` (section Resets). Writes to control registers honour
``axi_wstrb`` byte by byte. A read returns 0 in every bit that a register does
not define, and read data is 0 with every SLVERR.

A transfer completes with SLVERR in these cases:

* The address lies outside the register map. The transfer has no effect.
* A table access was not served by cycle 64 (``AXI_WAIT``) of its wait in the
  core, where the cycle in which the access starts counts as cycle 1. For a
  transfer accepted at ``ctl_clk`` edge A, cycle 1 ends at core edge A+4
  while ``ctl_clk`` runs without pause. An access served in cycle 64 reads its
  macro at edge A+68 and completes with OKAY, and one that would be served in
  cycle 65 or later ends with SLVERR and no effect. Label, group and path
  writes never wait.
* The transfer was caught by ``rst_n`` (section Resets).

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 10 20 30

   * - Address
     - Name
     - Access
     - Reset (``axi_aresetn``)
     - Contents
   * - 0x0000
     - ``CTRL``
     - RW
     - 0x0000_0000
     - Enables
   * - 0x0004
     - ``LABEL_BASE``
     - RW
     - 0x0000_0000
     - First local label
   * - 0x0008
     - ``SWEEP_INTERVAL``
     - RW
     - 0x0000_0400
     - Sweep step interval
   * - 0x1000 to 0x1FFF
     - label table
     - RW
     - not reset
     - 512 entries, entry n at 0x1000 + 8n
   * - 0x2000 to 0x23FF
     - group table
     - RW
     - not reset
     - 128 entries, entry n at 0x2000 + 8n
   * - 0x3000 to 0x37FF
     - path table
     - RW
     - not reset
     - 256 entries, entry n at 0x3000 + 8n
   * - 0x4000 to 0x4FFF
     - bucket table
     - RW
     - not reset
     - 512 words of four buckets, word n at 0x4000 + 8n
   * - any other
     -
     -
     -
     - SLVERR, no effect, read data 0

The control registers are reset by ``axi_aresetn`` and keep their values
through ``rst_n`` alone.

.. list-table:: ``CTRL``
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Function
   * - [0]
     - ``lookup_enable``
     - Lookups read the tables. While 0, every result is dropped with
       reason 1.
   * - [1]
     - ``sweep_enable``
     - The sweep runs. A change from 0 to 1 restarts it with a first pass.
   * - [31:2]
     -
     - Read as 0

.. list-table:: ``LABEL_BASE``
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Function
   * - [19:0]
     - ``label_base``
     - First local label. Labels from ``label_base`` to ``label_base`` + 511
       (mod 2\ :sup:`20`) are local.
   * - [31:20]
     -
     - Read as 0

.. list-table:: ``SWEEP_INTERVAL``
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Function
   * - [15:0]
     - ``sweep_interval``
     - Core cycles from one sweep step to the next on each bucket macro.
       The count restarts at the issue of a step, and a step that finds its
       macro busy issues in the next free cycle. 0 acts as 1. A write may
       come at any time. Section "Sweep and no-reorder rule" of the
       specification states when a held-back step then issues.
   * - [31:16]
     -
     - Read as 0

Table entries
-------------

Access
~~~~~~

Every table entry is 64 bits and is accessed as a low word at the entry
address and a high word at the entry address + 4.

A write to the low word stores all 32 bits of ``axi_wdata`` and the four
strobes in the write staging register. It responds OKAY at once and does not
access the table. A write to the high word commits the entry with
{high ``axi_wdata``, staged data}. The label, group and path tables write the
whole entry and ignore both sets of strobes. The bucket table writes with the
byte mask {high ``axi_wstrb``, staged strobes}. The staging register holds no
address, so a high write commits the last staged low word into its own entry.
The write staging is cleared to 0 when the table access of a commit ends,
with OKAY or SLVERR. A high write without a low write before it therefore
writes 0 into the low word of a label, group or path entry and leaves the low
word of a bucket word unchanged.

While ``CTRL.lookup_enable`` is 1 at the start of the access in the core, a
bucket write can change only the pending bytes (bytes 1, 3, 5 and 7 of the
word, bits [15:8] of each bucket). The mask bits of the member and activity
bytes are forced to 0, so those bytes keep their values even when strobed.
With lookups disabled, every byte can be written. Lookups in flight when
``lookup_enable`` is cleared still set activity bits, so software must wait at
least 16 core cycles after ``axi_bvalid`` rises for the ``CTRL`` write that
clears ``lookup_enable`` before it writes member or activity bytes. With lookups
disabled, software owns member and activity, and the guarantee of an idle
walk covers only the moves made by the sweep.

A read of the low word reads the table, returns bits [31:0] and stores bits
[63:32] in the read staging register. A read of the high word returns the read
staging register without a table access. A read that ends with SLVERR leaves
the read staging unchanged. Both staging registers are cleared by
``axi_aresetn``. After an SLVERR on either word of an entry, software repeats
the access from the low word.

Field layouts
~~~~~~~~~~~~~

Bits that a layout does not define are stored and read back, and the lookup
ignores them.

.. list-table:: Label entry n (offset n, bank n[8:7], word n[6:0])
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Function
   * - [0]
     - valid
     - Entry in use
   * - [7:1]
     - group
     - Group index, 0 to 127

.. list-table:: Group entry n
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Function
   * - [0]
     - valid
     - Entry in use
   * - [8:1]
     - path base
     - Path index of member 0, 0 to 255
   * - [9+6i+5:9+6i]
     - weight i
     - Weight of member i (i = 0 to 7, bits [56:9]). 0 means absent.

.. list-table:: Path entry n (macro n[7], word n[6:0])
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Function
   * - [0]
     - valid
     - Entry in use
   * - [20:1]
     - next hop
     - Next-hop index returned in the result
   * - [31:21]
     - region base
     - First bucket index of the region
   * - [35:32]
     - region size
     - log2 of the number of buckets, 0 to 11. Values 12 to 15 act as 11.

Bucket word n at 0x4000 + 8n lies in macro n[1:0] at word n[8:2], and holds
bucket slot k in bits [16k+15:16k]. Slots 0 and 1 are in the low word and
slots 2 and 3 in the high word. Bucket index b is therefore word
{b[10:4], b[1:0]}, slot b[3:2].

.. list-table:: Bucket (16 bits)
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Function
   * - [6:0]
     - member
     - Member link returned in the result
   * - [7]
     - activity
     - Set by every lookup, cleared by every sweep visit
   * - [14:8]
     - pending member
     - Member that the sweep installs once the bucket is idle
   * - [15]
     - pending valid
     - Pending member is waiting. Cleared when it is installed.

Software changes the member of a live bucket by writing the pending byte with
pending valid set. The sweep installs it only after the bucket has been idle
for a whole walk (specification, section Sweep and no-reorder rule).

Concurrent requests
-------------------

The table below gives the outcome wherever two requests can meet on one
address or resource. Lookups always have priority, and a lookup is never
delayed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AXI write of a label, group or path entry, and a lookup of the same
       word
     - The write goes to the macro at once and completes one core cycle
       after it starts. A lookup that reads the word at the edge of the
       write takes the write data (bypass), a lookup that read earlier has
       the old entry, and a later one the new. No lookup sees half an entry
       or unknown data. Each table is updated on its own, so one header can
       see a new label entry and an old group entry.
   * - AXI read of a label, group or path entry, and lookups of the same
       macro
     - When a lookup reads the same word, the AXI read completes at that
       edge with the lookup's data. Otherwise the read takes the first
       cycle in which no lookup reads that macro. A dropped lookup reads
       only the macros given for its drop reason. Without a slot within 64
       core cycles the read ends with SLVERR.
   * - Lookup, AXI access and sweep step on one bucket macro in one cycle
     - Lookup first, then AXI, then the sweep. The waiting operation issues
       in a later cycle.
   * - Lookups, sweep steps and AXI accesses on one bucket word within three
       cycles, in any order
     - Each operation sees the outcome of every operation that read the
       macro before it, as if they ran one at a time in read order. The
       youngest of the up to three older operations that write supplies the
       data.
   * - AXI read of a bucket word and a lookup of the same word
     - The AXI read completes at that edge with the lookup's image, in which
       the looked-up bucket already has activity set.
   * - AXI access and a sweep step on one bucket word
     - They take effect in read order. A pending member written before the
       visit can be installed at that visit if the bucket was idle since the
       previous visit and the walker is past its first pass. One written
       after it waits for the next visit.
   * - AXI bucket write while ``lookup_enable`` is 1
     - Only the pending bytes change. Member and activity are kept.
   * - AXI bucket access under lookups to its macro in every cycle
     - The access ends with SLVERR and no effect if no cycle is free within
       64 core cycles.
   * - ``CTRL`` or ``LABEL_BASE`` write, and headers in flight
     - A header uses the values present at its edge t+1. The register takes
       its new value after the write is accepted and no later than the edge
       at which ``axi_bvalid`` rises. For headers whose edge t+1 falls
       between these two edges the order is free.
   * - ``CTRL`` write and a bucket write
     - They are served one after the other. The write restriction follows
       ``lookup_enable`` as it is when the bucket access starts in the core.
   * - AXI read and AXI write waiting together
     - A waiting write is always served first, so a read waits for as long as
       writes keep arriving.
   * - Two low-word writes before one high-word write
     - The later low word is committed.

Resets
------

The minimum reset lengths and the headers that give no result are given in
the integration notes, section Resets. The resets can overlap in any order.
The outcome for every transfer and state is given below.

A transfer is caught by ``rst_n`` when the slave has raised its ready outputs
and has not yet raised its response at a ``ctl_clk`` edge at which the core
reset is seen. This includes a transfer handshaken at that edge and a table
access outstanding in the core, which is dropped. A table access that waits
for its table when the core reset arrives is also ended with SLVERR inside the
core, so it completes even when no ``ctl_clk`` edge falls within the reset.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - ``rst_n`` alone
     - ``axi_aresetn`` alone
     - Both
   * - Ready outputs
     - Low from the first ``ctl_clk`` edge after the core edge at which
       ``rst_n`` is first sampled low, until the second ``ctl_clk`` edge
       after the core edge at which it is first sampled high
     - Low while ``axi_aresetn`` is low. They can rise from the first
       ``ctl_clk`` edge at which it is sampled high, or, when a table access
       was outstanding, from the first edge after that access has completed
       in the core.
     - Low until both conditions have ended
   * - Transfer waiting for ready
     - Accepted after the reset, with a normal response
     - Withdrawn by the master's own reset
     - Withdrawn
   * - Transfer caught by ``rst_n``
     - SLVERR. A caught register or staging write has no effect, and a caught
       table write may or may not have landed.
     -
     - SLVERR, discarded if ``axi_aresetn`` falls before it is accepted
   * - Table access outstanding at ``axi_aresetn``
     -
     - No response. The access completes in the core, so a write either
       lands or times out. An accepted table access becomes outstanding at
       the next ``ctl_clk`` edge. If ``axi_aresetn`` is first sampled low at
       that edge, the transfer is discarded with no effect.
     - No response, effect undefined
   * - Other accepted transfers, and responses waiting for ``axi_bready`` or
       ``axi_rready``
     - Normal response, held until accepted
     - Discarded (``axi_bvalid`` and ``axi_rvalid`` low)
     - Discarded if still waiting when ``axi_aresetn`` falls
   * - Control registers
     - Kept
     - Reset (lookups disabled, sweep off)
     - Reset
   * - Staging registers
     - Kept. The write staging is undefined after a caught high write.
     - Cleared
     - Cleared
   * - Table entries
     - Kept. An entry whose write was caught holds either its old or its
       new value.
     - Kept, old or new value for an outstanding write
     - Kept, old or new value
   * - Headers and results
     - No result for the headers given in the integration notes. The lookup
       of a lost header, and a sweep step in flight at the first core edge at
       which ``rst_n`` is sampled low, may or may not take effect on its
       bucket word.
     - A result for every header. Headers whose edge t+1 follows the first
       ``ctl_clk`` edge at which ``axi_aresetn`` is sampled low are dropped
       with reason 1.
     - Both rules apply
   * - Sweep
     - Restarts with a first pass when ``rst_n`` ends, if enabled
     - Stopped until software sets ``sweep_enable``
     - Stopped

A header offered at the first core edge at which ``rst_n`` is sampled high is
accepted.

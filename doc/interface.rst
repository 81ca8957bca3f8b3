Interface specification
=======================

The destination-resolution block (``lag_top``) contains eight lookup slices
(``lag_slice``, instances ``u_slice0`` to ``u_slice7``) and the logic that
configures them. Slice n serves pipe n. Each slice resolves one ingress
descriptor per cycle into a fabric destination and a CRC-32 hash, and expands
egress descriptors into copies at one copy per cycle. You configure the tables
and migrate buckets through an AXI4-Lite slave.

This document gives what is seen at the ports and registers of both levels. Every
number that a testbench needs is stated here once. Where two requests can meet on
one address or resource, the outcome is given, or it is stated that the order is
free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1.0 GHz. Slices, staging file, sequencer and broadcast.
   * - ``axi_clk``
     - AXI4-Lite clock, 500 MHz, divided from ``clk`` outside the block. Its
       rising edges coincide with rising edges of ``clk``.
   * - ``rst_n``
     - Core reset, active low. Synchronized inside the block to ``clk``.
   * - ``axi_rst_n``
     - AXI reset, active low. Synchronized inside the block to ``axi_clk``.

Either reset can be asserted alone, for any length of time of one cycle of its
own clock or more, and at any point of the traffic.

A core reset alone clears the slice pipelines, the egress queues, the activity
bits, the staging file, the sequencer, the ECC counters and logs and the
interrupt status. It leaves every table and every AXI register intact. Lookups
and copies in flight when it arrives may be lost. Packet order is not kept
across a core reset (see `Recovery after a core reset`_).

An AXI reset alone returns the AXI slave and the AXI registers to their
defaults and stops the sequencer (see `Sequencer`_). Lookups and copies
continue, and the tables, the staging file and the core registers keep their
contents.

A port never accepts a transfer while the logic behind it is in reset.
``ing_ready`` and ``egr_ready`` are low from at most four ``clk`` edges after
``rst_n`` is first sampled low until the slice logic has left reset, and rise
within six ``clk`` edges after ``rst_n`` is first sampled high. A descriptor
offered while ready is high is accepted and processed, including one offered in
the first cycle in which ready is high again. The exception is a core reset:
with ``rst_n`` first sampled low at edge e, lookups and copies accepted up to
edge e+3 may be lost.

Top-level ports
---------------

Per-slice fields are packed into vectors. Slice n uses bits ``[W*n+W-1:W*n]`` of
a field of width W.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``ing_valid``
     - 8
     - in
     - ``clk``
     - Ingress descriptor valid
   * - ``ing_ready``
     - 8
     - out
     - ``clk``
     - Slice accepts a descriptor. Low only in reset
   * - ``ing_key``
     - 8 x 128
     - in
     - ``clk``
     - Flow key
   * - ``ing_group``
     - 8 x 6
     - in
     - ``clk``
     - Group table index
   * - ``ing_tag``
     - 8 x 24
     - in
     - ``clk``
     - Returned unchanged with the result
   * - ``res_valid``
     - 8
     - out
     - ``clk``
     - Result valid, one cycle. No backpressure
   * - ``res_dest``
     - 8 x 6
     - out
     - ``clk``
     - Fabric destination (0 on error)
   * - ``res_hash``
     - 8 x 32
     - out
     - ``clk``
     - CRC-32 of the key
   * - ``res_tag``
     - 8 x 24
     - out
     - ``clk``
     - Tag of the descriptor
   * - ``res_error``
     - 8
     - out
     - ``clk``
     - The lookup failed (see `Lookup errors`_)
   * - ``egr_valid``
     - 8
     - in
     - ``clk``
     - Egress descriptor valid
   * - ``egr_ready``
     - 8
     - out
     - ``clk``
     - Egress queue has room. Registered
   * - ``egr_group``
     - 8 x 8
     - in
     - ``clk``
     - Group list index
   * - ``egr_hash``
     - 8 x 16
     - in
     - ``clk``
     - Member selection hash, normally ``res_hash[15:0]``
   * - ``egr_meta``
     - 8 x 64
     - in
     - ``clk``
     - Carried unchanged to every copy
   * - ``cpy_valid``
     - 8
     - out
     - ``clk``
     - Copy valid, one cycle. No backpressure
   * - ``cpy_dest``
     - 8 x 6
     - out
     - ``clk``
     - Destination of the copy
   * - ``cpy_port``
     - 8 x 6
     - out
     - ``clk``
     - Member port at that destination
   * - ``cpy_meta``
     - 8 x 64
     - out
     - ``clk``
     - Metadata of the descriptor
   * - ``cpy_last``
     - 8
     - out
     - ``clk``
     - Last copy of the descriptor
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - 12, 1, 1
     - in, in, out
     - ``axi_clk``
     - Write address channel
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - 32, 4, 1, 1
     - in, in, in, out
     - ``axi_clk``
     - Write data channel. ``s_axi_wstrb`` is ignored
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - 2, 1, 1
     - out, out, in
     - ``axi_clk``
     - Write response channel
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - 12, 1, 1
     - in, in, out
     - ``axi_clk``
     - Read address channel
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - 32, 2, 1, 1
     - out, out, out, in
     - ``axi_clk``
     - Read data channel
   * - ``irq``
     - 1
     - out
     - ``axi_clk``
     - Level interrupt (see `Interrupts`_)
   * - ``scan_en``
     - 1
     - in
     - 
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 35, 35
     - in, out
     - ``clk``, ``axi_clk``
     - Scan chains. Chains 0 to 31 are slice n's chains ``4n`` to ``4n+3``,
       chains 32 and 33 are the top's core chains and chain 34 its AXI chain.
       ``scan_out`` is 0 while ``scan_en`` is 0, and the slices see 0 on
       their ``scan_in`` then

Slice ports
-----------

The slice has the ``ing_``, ``res_``, ``egr_`` and ``cpy_`` ports of one slice
with the widths above, and the following. Every slice input except ``clk`` and
``scan_en`` is registered at the slice boundary, and every slice output comes
from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``
     - 1
     - in
     - Core clock
   * - ``rst``
     - 1
     - in
     - Synchronous reset, active high, from the top's core reset synchronizer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - Scan. ``scan_out`` is 0 before scan insertion
   * - ``bc_valid``
     - 1
     - in
     - Broadcast op valid
   * - ``bc_op``
     - 3
     - in
     - Broadcast op (see `Broadcast ops`_)
   * - ``bc_addr``
     - 11
     - in
     - Entry or bucket
   * - ``bc_data``
     - 64
     - in
     - Entry data
   * - ``bc_inject``
     - 2
     - in
     - ECC error injection for WR_BUCKET
   * - ``rp_valid``
     - 1
     - out
     - Reply to a QUERY or COMMIT
   * - ``rp_active``
     - 1
     - out
     - The bucket's activity bit as read by that op
   * - ``rp_ecc_corrected``
     - 1
     - out
     - A lookup corrected a single-bit error, one cycle
   * - ``rp_ecc_uncorrectable``
     - 1
     - out
     - A lookup found an uncorrectable error, one cycle
   * - ``rp_ecc_bucket``
     - 11
     - out
     - Bucket of that ECC event

Tables
------

Every slice holds its own copy of each table. The top writes all eight copies
with one broadcast, so the copies hold the same contents except for bucket
slots, which a COMMIT can leave different during a migration.

.. list-table::
   :header-rows: 1

   * - Table
     - Entries
     - Entry format
   * - Group table
     - 64, indexed by ``ing_group``
     - ``[10:0]`` base, ``[21:11]`` size, ``[23:22]`` mode (0 disabled,
       1 hashed, 2 direct, 3 reserved and treated as disabled)
   * - Bucket table
     - ``BUCKETS`` (1,024)
     - ``[5:0]`` cur, ``[11:6]`` next, ``[13:12]`` state (0 stable,
       3 migrating), ``[19:14]`` SEC-DED check bits
   * - Group lists
     - 256, indexed by ``egr_group``
     - 64-bit bitmap of destinations, bit d for destination d
   * - LAG members
     - 64, indexed by destination
     - ``[63:60]`` count (0 to 10), member port i in ``[6i+5:6i]``

``BUCKETS`` is a build constant. The ID register reports it.

A bucket slot is read as migrating when its state bits, after correction,
are not 00. A slot with an uncorrectable error is judged by its raw state
bits, so one flipped state bit there counts as migrating. The check bits form an
extended Hamming code over the 14 data bits ``[13:0]``, generated in the slice.
Check bit ``c[k]`` (k = 0 to 4) is the XOR of the data bits whose position
number has bit k set, where data bits ``[13:0]`` take the position numbers
3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18, 19 in order, and ``c[5]`` is
the XOR of all 14 data bits and ``c[4:0]``. A single flipped bit (data or check)
is corrected. Two flipped bits are uncorrectable.

Lookup
------

A descriptor is accepted at a rising edge of ``clk`` at which ``ing_valid`` and
``ing_ready`` are both high. Its result is presented with ``res_valid`` high
for one cycle, exactly eight cycles later (``res_valid`` is sampled high at the
ninth edge after the accepting edge). Results leave in acceptance order.

The hash is CRC-32 as used by Ethernet (reflected, polynomial 0x04C11DB7,
initial value and final XOR 0xFFFFFFFF) over the 16 bytes ``key[7:0]``,
``key[15:8]``, and so on to ``key[127:120]``, in that order. An all-zero key
hashes to 0xECBB4B55. The key with byte i equal to i hashes to 0xCECEE288.

The group entry is read at ``ing_group``. The bucket is

* ``base + floor(hash * size / 2**32)`` in hashed mode, computed exactly, and
* ``base`` in direct mode.

The bucket slot is read and the destination is its ``cur`` field, whether the
slot is stable or migrating. If the slot is migrating, the lookup sets the
bucket's activity bit.

Lookup errors
~~~~~~~~~~~~~

A lookup returns ``res_error`` high, ``res_dest`` 0, and sets no activity bit if
its group is disabled or reserved, if its group is hashed with size 0, or if its
bucket is ``BUCKETS`` or above. If the slot holds an uncorrectable error, the
lookup returns ``res_error`` high and ``res_dest`` 0, and sets the activity bit
if the raw state bits are not 00. ``res_hash`` and ``res_tag`` are valid in
every case.

A corrected error is invisible in the result. Each corrected or uncorrectable
lookup is counted (see `ECC counters and logs`_).

Egress
------

A descriptor is accepted at an edge at which ``egr_valid`` and ``egr_ready``
are both high. ``egr_ready`` is a registered credit signal. It can fall at any
time, and a descriptor that is offered while it is low waits.

The group list at ``egr_group`` gives a bitmap. The descriptor produces one copy
for each set bit d, in increasing order of d, on consecutive cycles. For each
copy, ``cpy_dest`` is d and ``cpy_meta`` is the descriptor's metadata. The
member entry of destination d gives ``cpy_port``.

* With count 0, ``cpy_port`` is d.
* With count n from 1 to 10, ``cpy_port`` is member port
  ``floor(egr_hash * n / 2**16)``.

``cpy_last`` is high on the descriptor's last copy. Copies leave in acceptance
order. The first copy appears no earlier than six cycles after acceptance.
The first copy of a descriptor that finds the expander idle is presented six
cycles after acceptance (``cpy_valid`` is sampled high at the seventh edge).

An empty bitmap produces no copy. The descriptor is dropped and nothing is
reported at the ports, so a group list that is empty drops its traffic
silently.

The expander delivers one copy per cycle whenever copies are owed, including
single-copy descriptors back to back. With a descriptor offered in every cycle,
``cpy_valid`` is high in every cycle of the steady state.

Broadcast ops
-------------

The top drives the same op to all eight slices in the same cycle. These ports
are internal to ``lag_top``.

.. list-table::
   :header-rows: 1

   * - ``bc_op``
     - Name
     - Action in the slice
     - Reply
   * - 0
     - NOP
     - None
     - None
   * - 1
     - WR_GROUP
     - Write group entry ``bc_addr[5:0]`` with ``bc_data[45:0]``
     - None
   * - 2
     - WR_LIST
     - Write group list ``bc_addr[7:0]`` with ``bc_data``
     - None
   * - 3
     - WR_MEMBER
     - Write member entry ``bc_addr[5:0]`` with ``bc_data``
     - None
   * - 4
     - WR_BUCKET
     - Write bucket ``bc_addr`` with cur, next and state from
       ``bc_data[5:0]``, ``bc_data[11:6]`` and ``bc_data[13:12]``, generating check bits. ``bc_inject[0]`` flips stored
       bit 0 and ``bc_inject[1]`` flips stored bit 12 of the slot. Writing a
       migrating state clears the bucket's activity bit
     - None
   * - 5
     - CLEAR
     - Clear the bucket's activity bit
     - None
   * - 6
     - QUERY
     - None
     - ``rp_active`` is the activity bit
   * - 7
     - COMMIT
     - If the activity bit is clear, write state stable with cur and next
       both set to ``bc_data[5:0]``, else leave the slot unchanged. In
       revision B a lookup in the COMMIT window also leaves it unchanged
     - ``rp_active`` is the activity bit. In revision B it is also set by
       a lookup in the COMMIT window

The broadcast inputs are registered at edge t. The activity bit that QUERY and
COMMIT read is the value after edge t, and ``rp_valid`` and ``rp_active`` are
presented after edge t+2, in every slice alike. A CLEAR, or a WR_BUCKET with a
migrating state, clears the bit at edge t+1. The table write of a WR_* op or a
COMMIT takes effect at edge t+2.

A lookup accepted at edge a reads its group entry at edge a+1 and its bucket slot
at edge a+5, and sets the activity bit at edge a+7. An egress descriptor
accepted at edge a reads its group list at edge a+1, and each member entry is
read two edges before its copy is presented.

Collisions in a slice
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A table read at the edge at which the same entry is written (every table)
     - The read returns the new entry. Each read site forwards the write data.
   * - A table read one edge before the write
     - The read returns the old entry.
   * - A table read one edge after the write
     - The read returns the new entry.
   * - A lookup sets an activity bit at the edge at which a CLEAR or a
       migrating WR_BUCKET clears it
     - The bit is set.
   * - A COMMIT whose write is suppressed and a lookup that reads the bucket at
       the suppressed write edge
     - The lookup reads the slot as stored (migrating). Nothing is forwarded.
   * - A COMMIT and a lookup of the same bucket that read the slot one to three
       edges before the COMMIT's write edge (revision A)
     - The COMMIT writes, and the lookup returns the old destination. This is
       the revision A erratum (see `Revision A erratum`_).
   * - The same in revision B, with the slot read as migrating
     - The COMMIT is suppressed and its reply is active (see `Revision B
       COMMIT window`_).
   * - The same in revision B, with the slot read as stable
     - The COMMIT writes, as in revision A.

From the top's ports, lookups of one entry see a table write in acceptance
order. Each result reflects the entry either before or after the write, and once
one result reflects it, every later-accepted lookup does too. A lookup accepted
after the write's AXI response reflects it.

Register map
------------

Addresses are byte addresses of 32-bit registers. ``s_axi_wstrb`` is ignored and
every write writes the whole word. An access to an address that is not listed,
a read of CMD and a write to a read-only register complete with SLVERR and have
no effect, and such a read returns 0. Reserved bits read as 0, and writes to
them are ignored, CMD's bits other than ``[3:0]`` and ``[9:8]`` included.

AXI registers
~~~~~~~~~~~~~

These live in the ``axi_clk`` domain. Their accesses complete in a few
``axi_clk`` cycles and never depend on the core domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C41_0400
     - ``[31:16]`` 0x4C41, ``[15:0]`` ``BUCKETS``
   * - 0x004
     - LINK
     - RO
     - 0
     - ``[0]`` the core domain is out of reset and accepts commands
   * - 0x008
     - AGE_INTERVAL
     - RW
     - 0x1000
     - ``[23:0]`` aging interval in ``clk`` cycles
   * - 0x00C
     - MAX_ROUNDS
     - RW
     - 0x10
     - ``[7:0]`` failed rounds before an entry stalls (0 acts as 1)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - ``[3:0]`` enable of each IRQ_STATUS bit
   * - 0x020
     - CMD_ADDR
     - RW
     - 0
     - ``[10:0]`` entry or bucket of the next command
   * - 0x024
     - CMD_DATA0
     - RW
     - 0
     - Low data word of the next command
   * - 0x028
     - CMD_DATA1
     - RW
     - 0
     - High data word of the next command
   * - 0x02C
     - CMD
     - WO
     - 
     - ``[3:0]`` opcode, ``[9:8]`` inject. A write issues the command

Core registers
~~~~~~~~~~~~~~

These live in the ``clk`` domain and are read through the command handshake. A
read completes with SLVERR and data 0 while the link is down (LINK is 0).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x100
     - SEQ_STATUS
     - RO
     - ``[0]`` running, ``[14:8]`` staged entries (0 to 64), ``[22:16]``
       stalled entries
   * - 0x104
     - STALLED
     - RO
     - ``[31]`` valid, ``[10:0]`` a stalled bucket (the one in the lowest
       stalled staging entry)
   * - 0x108
     - IRQ_STATUS
     - RO
     - ``[0]`` STALL, ``[1]`` ECC_CORRECTED, ``[2]`` ECC_UNCORRECTABLE,
       ``[3]`` DONE. Sticky, cleared by CLEAR_IRQ
   * - 0x180 + 4n
     - ECC_COUNT n
     - RO
     - ``[15:0]`` corrected lookups, ``[31:16]`` uncorrectable lookups of
       slice n, each saturating at 0xFFFF
   * - 0x1C0 + 4n
     - ECC_LOG n
     - RO
     - ``[31]`` valid, ``[30]`` uncorrectable, ``[10:0]`` bucket of the first
       ECC event of slice n since the last CLEAR_ECC (revision E prefers the
       first uncorrectable one, see `Revision E ECC log`_)

Commands
~~~~~~~~

A write to CMD issues the command given by its opcode, with CMD_ADDR and
CMD_DATA0/1 as they are at that moment. The write response comes after the core
domain has executed or refused the command. It is OKAY when the command was
executed and SLVERR when it was refused or the link was down.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Action
     - Refused (SLVERR) when
   * - 0x1
     - WR_GROUP
     - Broadcast WR_GROUP to entry ``CMD_ADDR[5:0]``. DATA0 ``[10:0]`` base,
       ``[26:16]`` size, ``[29:28]`` mode
     - 
   * - 0x2
     - WR_LIST
     - Broadcast WR_LIST to list ``CMD_ADDR[7:0]`` with ``{DATA1, DATA0}``
     - 
   * - 0x3
     - WR_MEMBER
     - Broadcast WR_MEMBER to entry ``CMD_ADDR[5:0]`` with ``{DATA1, DATA0}``
     - count (``DATA1[31:28]``) above 10
   * - 0x4
     - WR_BUCKET
     - Broadcast WR_BUCKET to bucket ``CMD_ADDR``. DATA0 ``[5:0]`` cur,
       ``[13:8]`` next, ``[17:16]`` state. CMD ``[9:8]`` gives ``bc_inject``
     - bucket ``BUCKETS`` or above, state 1 or 2, or the bucket is staged
   * - 0x8
     - PUSH
     - Add a staging entry for bucket ``CMD_ADDR``, moving it from DATA0
       ``[5:0]`` (cur) to DATA0 ``[13:8]`` (new)
     - bucket ``BUCKETS`` or above, bucket already staged, or 64 entries staged
   * - 0x9
     - START
     - Copy AGE_INTERVAL and MAX_ROUNDS into the core domain and set the
       sequencer running
     - 
   * - 0xA
     - RESUME
     - Return the stalled entry of bucket ``CMD_ADDR`` to the rounds, with its
       round count cleared
     - no stalled entry for that bucket
   * - 0xB
     - CANCEL
     - Remove the entry of bucket ``CMD_ADDR``. If it was armed, broadcast
       WR_BUCKET first, with state stable and cur and next both set to the
       entry's cur
     - no entry for that bucket, the entry is armed and not stalled, or any
       slice has committed it
   * - 0xC
     - CLEAR_ECC
     - Clear every ECC counter and log
     - 
   * - 0xD
     - CLEAR_IRQ
     - Clear the IRQ_STATUS bits set in ``DATA0[3:0]``
     - 
   * - other
     - 
     - None
     - always

Every command is also refused while the link is down. A command refused for any
reason has no effect.

Access timing
~~~~~~~~~~~~~

The slave decodes all 12 address bits, so an unaligned address completes with
SLVERR. A write waits for both its address and its data. The slave takes a
write at the edge after one at which it samples ``s_axi_awvalid`` and
``s_axi_wvalid`` both high, and a read at the edge after one at which it
samples ``s_axi_arvalid`` high with both of them low. A read can therefore
still be taken in the cycle in which half a write appears, and after that it
waits until the write is complete. Every command takes effect in a single ``clk``
cycle, so it is executed entirely or not at all. In the table, H is the
``axi_clk`` edge of the address handshake, and times are counted in ``clk``
edges from H.

.. list-table::
   :header-rows: 1

   * - Access
     - Timing
   * - AXI register read or write
     - Response valid in the ``axi_clk`` cycle after the handshake
   * - WR_GROUP, WR_LIST, WR_MEMBER, START
     - The slices register the broadcast at H+7. ``s_axi_bvalid`` is set at
       H+12
   * - CLEAR_ECC, CLEAR_IRQ, and a command refused at decode (an unknown
       opcode, WR_MEMBER with a count above 10, WR_BUCKET or PUSH out of
       range, WR_BUCKET with state 1 or 2)
     - ``s_axi_bvalid`` is set at H+10
   * - WR_BUCKET, PUSH, RESUME, CANCEL, and a read of STALLED
     - The staging file is scanned at two cycles an entry, so the broadcast
       reaches the slices between H+8 and H+135, and ``s_axi_bvalid`` or
       ``s_axi_rvalid`` is set between H+14 and H+146. The response comes at
       H+14 when the staging file is empty, at H+14 or H+16 when the entry
       is the first one read, at H+142 to H+144 after a scan of all 64
       entries, and for STALLED at H+136 to H+138 with entry 61 stalled
   * - Core register read
     - ``s_axi_rvalid`` is set at H+10, except for STALLED
   * - Any core-bound access while the sequencer holds the broadcast
     - Up to 11 cycles later than above

PUSH takes the lowest free staging entry. A status event in the cycle of a
CLEAR_IRQ or CLEAR_ECC is recorded after the clear.

With ``rst_n`` first sampled low at ``clk`` edge e, the top logic is in reset
from e+2 and the slices from e+4, and lookups and copies accepted up to edge
e+3 may be lost. The top logic leaves reset two edges after ``rst_n`` is first
sampled high, and the slices four edges after it. With ``axi_rst_n`` first sampled low at ``axi_clk`` edge
a, the AXI slave is in reset from edge a, so its readies, ``s_axi_bvalid`` and
``s_axi_rvalid`` are low from that edge on, and the rest of the AXI logic is in
reset from edge a+2. With ``axi_rst_n`` first sampled high at edge r, the
readies can rise after edge r+2. LINK reads 0 within 8 ``clk`` edges of either reset, and 1
again within 18 ``clk`` edges after the later reset is released.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI write and read presented in the same cycle
     - The write is taken first. Only one access is in progress at a time.
   * - A PUSH or WR_BUCKET of a bucket that has a staging entry
     - Refused with SLVERR. The entry and the tables are unchanged.
   * - A WR_BUCKET while the sequencer processes other buckets
     - Executed. The command and the sequencer never issue ops in the same
       cycle, and which goes first is free.
   * - CANCEL of an entry after any slice has committed it
     - Refused with SLVERR. Only RESUME is accepted for it.
   * - START while the sequencer is running
     - The new AGE_INTERVAL and MAX_ROUNDS apply from the next aging wait.
   * - An AXI access in the cycle in which ``axi_rst_n`` is first sampled high
       again
     - Not accepted until the AXI slave has left reset. Its readies are low
       until then.
   * - A core-bound access (CMD write or core register read) while either
       reset is asserted, or before LINK reads 1 after a reset
     - Completes with SLVERR. A command whose access ends with SLVERR because
       a reset arrived while it was pending may or may not have taken effect.
       Table writes can be repeated safely.
   * - Any reset during a command
     - The command is never executed twice, and no command is executed that
       software did not issue.

Sequencer
---------

PUSH fills staging entries, and START sets the sequencer running. While it
runs, the sequencer works in rounds over every entry that is neither stalled
nor free.

1. It arms each entry that is not yet armed by broadcasting WR_BUCKET
   with cur set to the entry's cur, next to its new destination and state
   migrating. An entry is armed only once.
2. It waits AGE_INTERVAL cycles, with the value copied at the last START.
3. For each armed entry it broadcasts QUERY. If every slice replies idle it
   broadcasts COMMIT with the new destination. Each slice that replies idle to
   the COMMIT has committed, and its bit is set in the entry's commit mask.
   When all eight have committed, the entry is freed. Otherwise it broadcasts
   CLEAR and the entry's round count is incremented. An entry stalls at a
   failed round that brings its round count to MAX_ROUNDS or above, and
   IRQ_STATUS.STALL is set.
4. At the end of the first round that leaves no entry but stalled ones after
   an entry has been freed since the last START or the last DONE,
   IRQ_STATUS.DONE is set, and the record of freed entries is cleared. DONE
   is thus set once, and after a CLEAR_IRQ of it, it stays clear in later
   rounds until another entry is freed. DONE comes at the end of the round,
   at most 140 ``clk`` cycles after the last entry is freed, plus the reply
   waits of the armed entries that the round queries after that entry (5
   cycles for an entry whose QUERY fails, and 9 for one whose COMMIT fails,
   since it waits for a second reply), plus the time of each command executed meanwhile.
   A command that scans the staging file holds the sequencer for its whole
   scan. The sequencer keeps running and takes new entries in its next
   round. A stop before the end of that round loses the DONE event, because
   the next START clears the record of freed entries.

The rounds follow these rules, which the message and pipeline models of the
migration protocol check (see the protocol models document):

* A round's aging wait begins only after its arming writes and CLEARs have
  taken effect in every slice.
* An entry that is pushed or resumed takes part from the next round, which
  begins with a full aging wait. It never joins the round in progress.
* The sequencer stops only when no QUERY or COMMIT reply is outstanding, so an
  entry's commit mask is complete before a CANCEL is judged.
* A round cut by a stop is not counted and issues no CLEAR. Activity bits set
  in that round or during the stop stay set, so they can cost the first round
  after the START.
* A START issued while a stop is pending takes effect after the stop.

A slice that has committed a bucket holds it stable, and a stable bucket never
sets its activity bit, so that slice replies idle in later rounds and cannot
hold the entry back.

An AXI reset stops the sequencer. It finishes the op in progress and its reply,
then issues no further QUERY, COMMIT or arming WR_BUCKET until a START. Entries
keep their state. After the START, the next round begins with a full aging
wait, so no bucket is committed earlier than AGE_INTERVAL cycles after its
activity bits were last cleared.

Interrupts
----------

``irq`` is high while any IRQ_STATUS bit and its IRQ_ENABLE bit are both set. It
follows a change of IRQ_STATUS at the third ``axi_clk`` edge after it, and a
write of IRQ_ENABLE at the ``axi_clk`` edge after the write's handshake. IRQ_STATUS is cleared by a
core reset, so ``irq`` then falls.

ECC counters and logs
---------------------

Each slice reports every corrected and every uncorrectable lookup. ECC_COUNT n
counts them, and ECC_LOG n holds the bucket of the first one since the last
CLEAR_ECC or core reset. In revision E an uncorrectable event replaces a
logged corrected one (see `Revision E ECC log`_). Each event also sets
IRQ_STATUS.ECC_CORRECTED or ECC_UNCORRECTABLE.

A lookup accepted at ``clk`` edge a is counted and logged, and sets its
IRQ_STATUS bit, at edge a+10. CLEAR_ECC and CLEAR_IRQ take effect at H+4, so
the events of lookups accepted from H-6 on are recorded after the clear. The
events of lookups in flight at a core reset may or may not be counted and
logged after it, because the status logic leaves a short reset before the
slices flush their pipelines.

Migration and packet order
--------------------------

In each slice, for a bucket that migrates from destination A to B, every lookup
that returns A is at least AGE_INTERVAL cycles before the first lookup that
returns B, except in the window of the revision A erratum. Revision B has no
such exception.

Revision A erratum
~~~~~~~~~~~~~~~~~~

In revision A, a lookup that reads a migrating slot sets the activity bit two
edges later. A COMMIT that checks the bit in that window writes the new
destination. If a COMMIT broadcast registered at edge t meets a lookup of the
same bucket accepted at edge a with t = a+4, a+5 or a+6, the lookup returns the
old destination and the next lookup of the bucket can return the new one at
once. The CANCEL and MAX_ROUNDS rules are unaffected.

Revision B COMMIT window
~~~~~~~~~~~~~~~~~~~~~~~~

Revision B closes the erratum. A COMMIT broadcast registered at edge t in a
slice is suppressed, and that slice replies active to it, when a lookup of
the same bucket accepted at edge a, with t = a+4, a+5 or a+6, read the slot
as migrating. Such a lookup reads the slot at edge a+5, one edge before to one
edge after edge t, and sets the activity bit at edge a+7, too late for the
COMMIT's own check. The slot then stays migrating and no lookup returns the
new destination. The sequencer counts the active reply like any other, sends
CLEAR and commits the entry in a later round, after a full aging interval.

The compare judges the slot by its raw stored state bits: any state other than
stable (00) counts as migrating, including a stable slot with one flipped
state bit that SEC-DED would correct. A lookup with ``res_error`` set for its
group or bucket range reads no slot and never counts. A slice whose copy is
already stable never blocks a COMMIT with ordinary traffic, so a partly
committed bucket can still complete. QUERY, CLEAR, WR_BUCKET and every other
op behave as in revision A, and the reply is presented at the same edge.

Revision E ECC log
------------------

In revisions A to D, ECC_LOG n holds the first ECC event of slice n since the
last CLEAR_ECC or core reset, whatever its kind. An uncorrectable event that
follows a corrected one is counted and sets IRQ_STATUS.ECC_UNCORRECTABLE, but
its bucket is not logged, so you cannot find the corrupted bucket from the
registers.

Revision E logs the first uncorrectable event in preference. The fields of
ECC_LOG n are unchanged, and an event of slice n loads them as follows.

.. list-table::
   :header-rows: 1

   * - ECC_LOG n holds
     - Event
     - Revisions A to D
     - Revision E
   * - Nothing (``[31]`` is 0)
     - Corrected or uncorrectable
     - Logged
     - Logged
   * - A corrected event
     - Corrected
     - Kept
     - Kept
   * - A corrected event
     - Uncorrectable
     - Kept
     - Replaced by the new event
   * - An uncorrectable event
     - Corrected or uncorrectable
     - Kept
     - Kept

In revision E, once ``[30]`` reads 1, the log holds the bucket of the first
uncorrectable lookup of the slice since the last clear, and it does not change
until the next CLEAR_ECC or core reset. While ``[31]`` reads 1 and ``[30]``
reads 0, the slice has had no uncorrectable event since the clear, and the log
holds its first corrected one.

ECC_COUNT, IRQ_STATUS and CLEAR_ECC behave as in revision D. In every
revision, an event in the cycle of a CLEAR_ECC is counted and logged after the
clear, whatever the log held before it. A core reset clears the counters and
logs, and the first event after it is logged whatever its kind.

To find each corrupted bucket in turn, read ECC_LOG n after
IRQ_STATUS.ECC_UNCORRECTABLE is set, rewrite the logged bucket with WR_BUCKET
and then issue CLEAR_ECC. Note that an event between your read and the clear
is cleared with the rest and is not logged.

Revision F resets
-----------------

Revisions A to E break two of the reset rules above. Revision F keeps every
rule.

* A core reset of one ``clk`` cycle that comes while the command link is
  coming up after an earlier reset can leave LINK at 0 for good. Every
  core-bound access then completes with SLVERR until a core reset of several
  cycles. Two one-cycle core resets 10 edges apart, the first sampled low at
  an ``axi_clk`` edge, show it, as does a one-cycle core reset 10 or 12 edges
  after a one-cycle AXI reset. A core reset of two cycles or more never does.
* An AXI reset of one ``axi_clk`` cycle during a core-bound access can be
  followed by that access's ``s_axi_bvalid`` or ``s_axi_rvalid`` after
  ``axi_rst_n`` is sampled high again, or, with the ready low, by a valid
  withdrawn without its handshake. A reset first sampled low at H+10 or
  H+12 of a WR_GROUP, or at H+8 or H+10 of a read of SEQ_STATUS, shows it.

In revision F the core end of the link comes up only once the AXI end has
seen it down since it last went down, and the AXI slave is in reset from the
edge that first samples ``axi_rst_n`` low (see `Access timing`_). The LINK
bounds and the rules of `Requests that meet`_ are those of the earlier
revisions.

Recovery after a core reset
---------------------------

A core reset flushes the staging file, so buckets that were migrating can be
left migrating in some slices and committed in others. After the reset, write
each bucket that was staged with WR_BUCKET, state stable and cur and next
both set to D, where D is the
destination that you choose for it. Until then, the slices can disagree on that
bucket.

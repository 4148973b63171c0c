=======================
Tongariro-MTT interface
=======================

``mtt`` takes work requests on a 128-bit valid/ready port and returns run
descriptors on a 96-bit valid/ready port, both on ``clk``. It reads region
descriptors, guest page arrays and host leaf tables from host memory through an
AXI4 read master with 256-bit data. Software reaches its registers through a
register ring on ``ring_clk``. Latency and throughput targets are in the
Tongariro-MTT specification, section Pipeline and latency.

A transfer on a valid/ready port takes place at a rising ``clk`` edge at which
both are high. Once valid is high it stays high, with its payload unchanged,
until the transfer. The only exception is a reset of the logic that drives it.


Ports of mtt
============

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.1 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous, synchronized inside
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous, synchronized inside
   * - ``m_axi_aresetn``
     - in
     - 1
     - AXI port reset, active low, synchronous to ``clk``, asserted only
       together with ``rst_n``
   * - ``wr_valid``
     - in
     - 1
     - work request valid
   * - ``wr_ready``
     - out
     - 1
     - work request ready
   * - ``wr_data``
     - in
     - 128
     - work request (section Formats)
   * - ``run_valid``
     - out
     - 1
     - run descriptor valid
   * - ``run_ready``
     - in
     - 1
     - run descriptor ready
   * - ``run_data``
     - out
     - 96
     - run descriptor (section Formats)
   * - ``m_axi_arvalid``
     - out
     - 1
     - read address valid
   * - ``m_axi_arready``
     - in
     - 1
     - read address ready
   * - ``m_axi_araddr``
     - out
     - 52
     - byte address of a 32-byte line (bits [4:0] are 0)
   * - ``m_axi_arid``
     - out
     - 6
     - {source[2:0], slot[2:0]}
   * - ``m_axi_arlen``
     - out
     - 8
     - always 0
   * - ``m_axi_arsize``
     - out
     - 3
     - always 5 (32 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``m_axi_rvalid``
     - in
     - 1
     - read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - 1 except while the AXI port is in reset
   * - ``m_axi_rid``
     - in
     - 6
     - read ID
   * - ``m_axi_rdata``
     - in
     - 256
     - one line
   * - ``m_axi_rresp``
     - in
     - 2
     - bit 1 set (SLVERR, DECERR) marks an error
   * - ``m_axi_rlast``
     - in
     - 1
     - ignored (every read is one beat)
   * - ``ring_in_valid``
     - in
     - 1
     - ring flit valid, on ``ring_clk``
   * - ``ring_in_data``
     - in
     - 64
     - ring flit (section Register ring)
   * - ``ring_out_valid``
     - out
     - 1
     - ring flit valid, on ``ring_clk``
   * - ``ring_out_data``
     - out
     - 64
     - ring flit
   * - ``scan_en``
     - in
     - 1
     - scan enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 26
     - chain inputs: [3:0] bank 0, [7:4] bank 1, [11:8] bank 2, [15:12]
       bank 3, [23:16] walker, [24] top on ``clk``, [25] top on ``ring_clk``
   * - ``scan_out``
     - out
     - 26
     - chain outputs, same order (tied to 0 in the RTL, stitched by the
       flow)

``mtt`` has one parameter, ``STATION_ID`` (8 bits, default 8'h2A), the ring
station number of this block. The AXI port has no write channels.


Formats
=======

Bits are numbered from 0 at the least significant end. All addresses are byte
addresses. Host and guest-physical addresses are 52 bits, virtual addresses 48
bits, and pages 4 KiB.

Work request
------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - ``len``
     - length in bytes
   * - [79:32]
     - ``va``
     - guest virtual address of the first byte
   * - [103:80]
     - ``key``
     - region key: [23:8] region table index, [7:0] variant byte
   * - [108:104]
     - ``vf``
     - virtual function
   * - [109]
     - ``write``
     - 1 for an RDMA write (needs the write right), 0 for a read (needs the
       read right)
   * - [111:110]
     -
     - reserved, ignored
   * - [127:112]
     - ``tag``
     - request tag, bits [7:0] are returned on every descriptor

Run descriptor
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Field
     - Meaning
   * - [51:0]
     - ``addr``
     - host physical address of the run, or the virtual address of the fault
       (zero-extended) on a fault descriptor
   * - [83:52]
     - ``len``
     - run length in bytes, 0 on a fault descriptor
   * - [86:84]
     - ``status``
     - status code
   * - [87]
     - ``last``
     - 1 on the last descriptor of a request
   * - [95:88]
     - ``tag``
     - request tag bits [7:0]

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Status
     - Name
     - Cause
   * - 0
     - ok
     - a run of translated pages
   * - 1
     - key fault
     - key index not below NENT, descriptor invalid, key or VF mismatch, or
       VF not enabled
   * - 2
     - bounds fault
     - zero length, or range not inside the region
   * - 3
     - access fault
     - write without the write right, or read without the read right
   * - 4
     - page fault
     - invalid guest entry, guest page not below the VF's leaf table size,
       or invalid host entry
   * - 5
     - bus error
     - AXI error (SLVERR or DECERR) on a read that the request needed
   * - 6
     - reserved (base), write-protection fault (ECO revision)
     - ECO revision only: a write whose page has a valid host entry with W
       clear. An invalid host entry gives 4 whatever W is.
   * - 7
     - reserved
     - never sent

Region table and descriptor
---------------------------

The region table is an array of 16-byte descriptors in host memory at byte
address RTB (4 KiB aligned), with NENT entries. RTB and NENT are registers. The entry
for a key is at RTB + 16 x key[23:8]. The block reads it as the 32-byte line
that contains it, at line address (RTB + 16 x key[23:8]) >> 5. An even index
takes bits [127:0] of the beat and an odd index bits [255:128].

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``valid``
     - descriptor in use
   * - [5:1]
     - ``vf``
     - owning VF
   * - [29:6]
     - ``key``
     - full 24-bit key
   * - [30]
     - ``read``
     - read right
   * - [31]
     - ``write``
     - write right
   * - [67:32]
     - ``first_vpage``
     - first virtual page of the region (VA[47:12])
   * - [87:68]
     - ``npages``
     - region length in pages
   * - [127:88]
     - ``array_base``
     - host page of the region's page array (HPA[51:12])

Page array and leaf table entries
---------------------------------

Both are 64 bits. A 256-bit line holds entries 0 to 3 in bits [63:0],
[127:64], [191:128] and [255:192]. Bits not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Entry
     - Bits
     - Field
   * - guest page array
     - [0]
     - valid
   * - guest page array
     - [51:12]
     - guest-physical page (GPA[51:12])
   * - host leaf
     - [0]
     - valid
   * - host leaf
     - [1]
     - W, write permission (read by the ECO revision only)
   * - host leaf
     - [51:12]
     - host page (HPA[51:12])

The guest entry of virtual page p is at array_base x 4096 + 8 x (p -
first_vpage). The host leaf entry of guest page g is at leaf_base x 4096 + 8 x g,
where leaf_base and leaf_size are the VF's registers. The line address of a
byte address A is A[51:5], and the line is cached in bank A[6:5], set
A[11:7].


Requests and checks
===================

Every work request produces at least one descriptor. The front end checks each
request in this order, and the first check that fails decides the status:

1. Key fault (1) when key[23:8] is not below NENT. No read is made.
2. Bus error (5) when the descriptor read returned an AXI error. The request is
   not retried and nothing is cached.
3. Key fault (1) when the descriptor is invalid, or its key differs in any of
   the 24 bits, or its VF differs.
4. Bounds fault (2) when ``len`` is 0, or [va, va + len) is not inside
   [first_vpage x 4096, (first_vpage + npages) x 4096). The sum is taken
   without overflow.
5. Key fault (1) when the VF's enable bit is 0. Otherwise access fault (3) when
   ``write`` is 1 and the region has no write right, or ``write`` is 0 and the
   region has no read right.

A request that fails a check issues no lookup and produces one descriptor with
``addr`` = va, ``len`` = 0, the status, ``last`` = 1 and the tag.


Pages and runs
==============

A request covers virtual pages va >> 12 to (va + len - 1) >> 12. For each page
the guest entry is read, then the host leaf entry for its guest page. A page
fails with a page fault (4) when its guest entry is invalid, when its guest page
is not below the VF's leaf_size, or when its host entry is invalid. It fails
with a bus error (5) when a line it needed came back with an AXI error.

A page's host byte range is [HPA + start, HPA + end). Start is va[11:0] for the
first page and 0 otherwise. End is (va + len - 1)[11:0] + 1 for the last page
and 4096 otherwise. Consecutive pages of one request are merged into one run
while each page's start address equals the open run's end address. End
addresses are taken modulo 2^52. Runs never
span requests. Each run leaves as one descriptor with status 0, and the last
run of a request has ``last`` = 1.

When page k is the first page in virtual order that fails, the runs of the pages
before it are sent (the open run is closed with ``last`` = 0), followed by one
fault descriptor with the status, ``len`` = 0 and ``last`` = 1. Its ``addr`` is
va when k is the first page and k x 4096 (modulo 2^48) otherwise. Pages after
k produce nothing, whether they fail or not. Their lookups may still be made
and their lines read and cached.

For example, a request with va = 0x1800 and len = 0x2000 covers pages 1, 2 and
3. If page 2's host page follows page 1's and page 3's does not, it produces
two descriptors, (HPA1 + 0x800, 0x1800, last 0) and (HPA3, 0x800, last 1),
where HPAn is the byte address of page n's host page.

Descriptors leave in the order of the work request handshakes, and within a
request in virtual address order.


Caching and invalidation
========================

The block caches region descriptors (256 entries, direct mapped on key[15:8]),
guest page array lines and host leaf lines. It never snoops host memory. Until
software invalidates a kind, a request may use either the old or the new
contents of a changed entry.

A write to INVALIDATE names the caches to clear: bit 0 descriptors, bit 1 guest
lines, bit 2 host leaves. The write takes effect in one core cycle, then
``wr_ready`` stays low until the block has drained. It has drained when every
accepted request has had its last descriptor taken on the run port and no read
made stale by the invalidation is outstanding. Only then is the write's reply
sent. Requests accepted after the reply see memory as it was when the write
took effect, or later. The drain waits on ``run_ready``, so the reply can take
as long as the run port is held off.

Let E be the ``clk`` edge at which the write takes effect (``wr_ready`` falls
at E when it is high). The walker
judges the drain only after the banks have had time to report their stale
reads, so ``wr_ready`` stays low for at least the nine cycles after E, even
when the block is idle.

Reads at the AXI port follow these rules.

- A request makes at most one descriptor read, plus one more for each
  descriptor invalidation that finds its read outstanding.
- For each kind, a bank has at most one read outstanding for a line, apart
  from reads made stale by an invalidation. Guest lines and host leaf lines at
  the same address are cached apart, so misses of both kinds read it twice.
- The walker has at most one descriptor read outstanding.

A descriptor invalidation finds a descriptor read outstanding when the walker
requested the read at E or earlier and its beat had not reached the walker
before E. The read may still be waiting for the AXI port at E. When the
descriptor misses, a request taken at edge W by an idle walker has its
descriptor read requested at W + 2. Such a request therefore reads its
descriptor twice when W + 2 is not later than E and its first beat arrives
after E, and once when W + 2 is later than E.


AXI read port
=============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - Reads
     - single beat, ARLEN 0, ARSIZE 5, ARBURST INCR, line-aligned address
   * - ARID
     - {source, slot}. Sources 0 to 3 are banks 0 to 3 with the MSHR index
       (0 to 7) as slot, and source 4 is the walker's descriptor read with
       slot 0.
   * - Outstanding
     - at most one read per ID, 33 IDs in use
   * - Order
     - the fabric may return beats of different IDs in any order
   * - RREADY
     - 1 while the port is out of reset, so beats are never held off
   * - RRESP
     - bit 1 set is an error. The pages that waited on the read end with
       status 5 and nothing is cached.
   * - Arbitration
     - round robin over the four banks and the walker

The port's handshake and outstanding-read state are reset by ``m_axi_aresetn``
only, never by ``rst_n``.


Register ring
=============

The ring carries one 64-bit flit per ``ring_clk`` cycle in each direction, with
no back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Field
     - Meaning
   * - [63:56]
     - ``station``
     - target station of a request, or this block's ``STATION_ID`` in its
       replies
   * - [55]
     - ``reply``
     - 0 request, 1 reply
   * - [54]
     - ``write``
     - 1 write, 0 read (echoed in the reply)
   * - [53:52]
     - ``status``
     - reply status, ignored in requests
   * - [51:44]
     -
     - reserved, ignored in requests, don't care in replies
   * - [43:32]
     - ``address``
     - 12-bit register word address (echoed in the reply)
   * - [31:0]
     - ``data``
     - write data, or in a reply the read data (a performed read) or the
       write data (a write)

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Status
     - Name
     - Meaning
   * - 0
     - ok
     - access performed
   * - 1
     - core in reset
     - not performed, the core was in reset (or entered it during the access)
   * - 2
     - busy
     - not performed, the station already holds an access
   * - 3
     - bad address
     - no register at the address, no effect

The station behaves as follows.

- A flit for another station, and any reply flit, is forwarded unchanged on
  ``ring_out`` exactly one ``ring_clk`` cycle after it arrived.
- A request flit for ``STATION_ID`` is removed from the ring. If the station
  already holds an access, the request is answered with status 2. Otherwise, if
  the core is in reset, it is answered with status 1. Either reply goes out at
  once, in the slot the request frees (one cycle later), and the request is not
  performed.
- Any other request for ``STATION_ID`` becomes the held access, from its
  arrival until its reply has left.
- The reply of the held access goes out when the access has finished, in the
  first cycle in which no forwarded flit or refusal needs ``ring_out``. It
  waits until then in a one-entry buffer, which holds only this reply.
- The reply's data field is the read data of a performed read. Every other
  reply (a write, or any status other than 0) echoes the request's data field.

The ring master must keep one access outstanding on the whole ring until its
reply returns. Under that rule the station never answers busy, and the busy
reply only protects the ring from a master that breaks it.


Registers
=========

Registers are 32 bits wide at 12-bit word addresses. Bits not listed read 0 and
ignore writes. Every RW register resets to 0.

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 56

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 32'h4D54_5401
   * - 0x001
     - RTB_LO
     - RW
     - [31:12] RTB[31:12]
   * - 0x002
     - RTB_HI
     - RW
     - [19:0] RTB[51:32]
   * - 0x003
     - NENT
     - RW
     - [16:0] number of region table entries (up to 65,536)
   * - 0x004
     - INVALIDATE
     - WO
     - [0] descriptors, [1] guest lines, [2] host leaves. Reads 0. The
       write's reply is the acknowledgement.
   * - 0x005
     - STATUS
     - RO
     - [0] idle (no request in flight and no lookup outstanding), [1]
       invalidation draining
   * - 0x006
     - FAULT
     - RO (base), RW (ECO revision)
     - reads 0 in the base revision. ECO revision: [0] write-protection fault,
       [12:8] its VF. The first fault is kept until cleared. A write with bit
       0 set clears the whole register, and a fault in the same cycle is
       kept. A core reset clears it. A page after the request's first failing
       page sets nothing.
   * - 0x100 + 4 x vf
     - VF_CTRL
     - RW
     - [0] enable
   * - 0x101 + 4 x vf
     - VF_LEAF_LO
     - RW
     - [31:12] leaf_base HPA[31:12]
   * - 0x102 + 4 x vf
     - VF_LEAF_HI
     - RW
     - [19:0] leaf_base HPA[51:32]
   * - 0x103 + 4 x vf
     - VF_LEAF_SIZE
     - RW
     - [31:0] leaf_size, number of entries in the VF's leaf table

vf runs from 0 to 31, so the VF registers fill 0x100 to 0x17F. An access to any
other address gets status 3 and has no effect. A write to ID, STATUS or FAULT
(FAULT in the base revision only) has no effect and gets status 0. A request is in flight from its work request
handshake until its last descriptor has been taken.

A register write takes effect for requests accepted after its reply. A write of
RTB or NENT does not clear cached descriptors, and a write of a VF's leaf
registers does not clear cached host leaves. Software invalidates them when it
needs that.


Resets
======

Each reset must last at least four ``ring_clk`` cycles with both clocks
running, and the ring station recovers from a reset only with a ``clk`` period
below about 7 ns. While the logic behind a port is in reset the port takes no transfer.

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - Ports
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
     - ``m_axi_aresetn`` with ``rst_n``
   * - ``wr_*``
     - ``wr_ready`` 0
     - no effect
     - as ``rst_n``
   * - ``run_*``
     - ``run_valid`` 0, a descriptor on the port is dropped
     - no effect
     - as ``rst_n``
   * - ``m_axi_ar*``
     - a read already waiting for ARREADY is still issued, no new reads
     - no effect
     - ``m_axi_arvalid`` 0
   * - ``m_axi_r*``
     - ``m_axi_rready`` 1, beats of reads issued before the reset are
       discarded
     - no effect
     - ``m_axi_rready`` 0
   * - ``ring_*``
     - flits forwarded, accesses answered with status 1
     - ``ring_out_valid`` 0, arriving flits dropped
     - as ``rst_n``

A core reset drops every request in flight without a descriptor and clears the
caches, the MSHRs, the VF table and the registers. With ``rst_n`` alone, the
AXI port does not reuse an ID whose read was issued before the reset until that
read's beat has arrived. With ``m_axi_aresetn`` the fabric is reset too, and
nothing issued before is expected back.

Edges are counted from the first edge that samples the reset input's new
level. The core is in reset from the fourth ``clk`` edge after ``rst_n`` falls
to the fourth edge after it rises (two synchronizer flops, the top's register
for each partition and the partition's own register). ``wr_ready`` rises at the
fifth edge after ``rst_n`` rises, so a request held on the port is taken at the
sixth edge at the earliest. A sender may hold a request on the port from the
first cycle after ``rst_n`` rises. Ring accesses may be answered with status 1
for up to four ``ring_clk`` cycles after ``rst_n`` rises. After a ring reset
the station takes flits from the fourth ``ring_clk`` edge after ``ring_rst_n``
rises and drops those that arrive earlier.

A ring reset drops the access that the station holds, and no reply is sent. The
access may or may not have taken effect in the core. If it had already reached
the walker it finishes there (an INVALIDATE still clears and drains), and the
station starts no further register access until it has.


Concurrent cases
================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two pages on one line
     - Pages of one request whose entries lie in one line share one lookup
       and one response, in whichever order their guest lines are answered.
       A page given its slot after its guest line's response has arrived leads
       a guest-line lookup of its own, and whether one given its slot after
       the host-leaf lookup of its line became ready shares that lookup is
       free. A host-leaf lookup is shared only by pages at most three pages
       after the page that leads it, and pages of one guest line that share a
       leaf line join an earlier lookup together or not at all. Whether pages
       of different requests share a lookup is free. At
       the AXI port the rules of section Caching and invalidation hold.
   * - Two lookups of one line missing in consecutive cycles
     - The second joins the MSHR that the first allocated. One read is made.
   * - A fill against lookups in stages T and D
     - The bank's pipeline stops taking lookups from the input buffer,
       though one more can be taken in the cycle after the fill arrives.
       The buffer still takes lookups until its two registers are full, and
       ``lk_ready`` is then low. The lookups already in the pipeline finish
       against the cache as it was before the fill. One that misses on the
       filling line joins its MSHR, even at the edge the fill arrives, or
       gets a retry when the MSHR's four waiter entries are taken. The fill
       is then written, its waiters are answered and the pipeline takes
       lookups again. Later lookups see the line. Error and stale fills take
       the same steps and write nothing.
   * - An invalidation against outstanding fills
     - Busy MSHRs of the named kind become stale, including those whose data
       has arrived and is not yet written. A stale fill answers its waiters
       with its data (or an error) and installs nothing, and so does a fill
       written at the invalidation's edge. A later miss on the line allocates
       a new MSHR, so a second read of the line can be outstanding. The reply
       waits until every stale fill has returned.
   * - A retry against a fill
     - The walker issues the lookup again, in an order that is free. While
       the fill is pending the lookup joins it or is retried again, and after
       the fill it hits. A waiting fill completes within the drain of T and D
       and the answers to its waiters, whatever the retry traffic.
   * - A descriptor read in flight across an invalidation of descriptors
     - The read is marked stale and its data is discarded. The request reads
       the descriptor again after the stale beat has arrived (the walker has
       one ID) and then replays. The reply waits for the stale read.
   * - An invalidation while requests are in flight
     - The caches are cleared at once and ``wr_ready`` is low until the block
       has drained. Requests in flight finish, each page with entries from
       before or after the invalidation (free). The reply is sent after the
       drain.
   * - Register writes while requests are in flight
     - Requests accepted after the reply use the new value. Requests in flight
       may use the old or the new value of each register, and the pages of
       one request need not agree.
   * - A ring access during a core reset
     - Answered with status 1 and not performed. An access in progress when
       the core reset begins is answered with status 1, and any effect it had
       is cleared by the reset. An access still requested across the end of
       the core reset is answered with status 1 and not performed, and the
       core starts an access only after it has seen the request low.
   * - Core reset, then ring reset
     - An access held when the ring reset begins is dropped without a reply
       (it may already have been answered with status 1). After both resets
       end the next access is performed, or answered with status 1 while the
       core is still seen in reset.
   * - Ring reset, then core reset
     - The held access is dropped without a reply. A register write in it may
       have taken effect, and the core reset clears it. After both resets end
       the next access is performed normally.
   * - AXI beats of reads issued before a core reset
     - With ``rst_n`` alone they are taken and discarded, and their IDs are
       not reused until they arrive. A bank or walker read that needs such an
       ID waits. With ``m_axi_aresetn`` none are expected.
   * - A guest-line and a host-leaf lookup for one bank in one cycle
     - The bank's arbiter in the top grants the kind that did not make the
       bank's previous transfer. Cycles without a transfer leave this choice
       as it is. After a core reset the host-leaf lookup goes first. In the
       ECO revision the host-leaf lookup goes first, and a guest-line lookup
       waits at most four cycles.
   * - Responses of one kind from both banks of a side in one cycle
     - The walker port's arbiter in the top grants the bank that did not make
       the port's previous transfer, in the same way. After a core reset bank
       2 or 3 goes first.
   * - A second ring access while one is pending
     - Answered with status 2 in the slot it arrived in, not performed. The
       pending access is unaffected.
   * - A reply meeting a passing flit
     - The forwarded flit goes first. The reply waits in the one-entry buffer
       for the first free cycle.

In every reset case no access is performed twice, and no access gets status 0
without having been performed.


Partition ports
===============

The partitions are hardened apart and joined in the top. All their ports are on
``clk``. No output of a partition depends combinationally on its inputs. Data
inputs are registered on the partition side, the bank's lookup input
included. Ready inputs may be used in the cycle they arrive.

mtt_walker
----------

Parameter ``WALK_CONTEXTS`` (8 to 20, default 8) sets the number of page slots
to 4 x ``WALK_CONTEXTS``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - registered core reset from the top, active low, synchronous
   * - ``wr_valid``, ``wr_ready``, ``wr_data``
     - in, out, in
     - 1, 1, 128
     - work requests, as at ``mtt``
   * - ``run_valid``, ``run_ready``, ``run_data``
     - out, in, out
     - 1, 1, 96
     - run descriptors, as at ``mtt``
   * - ``glk_w_valid``, ``glk_w_ready``
     - out, in
     - 1, 1
     - guest-line lookup to bank 0 or 2
   * - ``glk_w_addr``, ``glk_w_tag``
     - out
     - 47, 7
     - line address (bit 0 is 0), tag
   * - ``hlk_w_*``
     -
     -
     - host-leaf lookup to bank 0 or 2, same fields
   * - ``glk_e_*``, ``hlk_e_*``
     -
     -
     - lookups to bank 1 or 3 (address bit 0 is 1), same fields
   * - ``grsp_w_valid``, ``grsp_w_ready``
     - in, out
     - 1, 1
     - guest-line responses from banks 0 and 2
   * - ``grsp_w_tag``, ``grsp_w_retry``, ``grsp_w_error``, ``grsp_w_data``
     - in
     - 7, 1, 1, 256
     - tag, retry, error, line
   * - ``hrsp_w_*``, ``grsp_e_*``, ``hrsp_e_*``
     -
     -
     - host-leaf responses west, guest-line and host-leaf responses east,
       same fields
   * - ``dmiss_valid``, ``dmiss_ready``, ``dmiss_addr``
     - out, in, out
     - 1, 1, 47
     - descriptor line read (ARID 6'b100_000)
   * - ``fill_valid``, ``fill_id``, ``fill_error``, ``fill_data``
     - in
     - 1, 6, 1, 256
     - fill bus, the walker takes ID 6'b100_000
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - register access from the station, a one-cycle pulse
   * - ``reg_ack``, ``reg_status``, ``reg_rdata``
     - out
     - 1, 2, 32
     - end of the access, a one-cycle pulse, status 0 or 3
   * - ``inv_valid``, ``inv_kind``
     - out
     - 1, 2
     - invalidation pulse to all banks, [0] guest lines, [1] host leaves,
       pulsed when the write names guest lines or host leaves
   * - ``inv_busy``
     - in
     - 1
     - OR of the banks' ``stale_busy``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan

A lookup's tag is the index of its leading slot (0 to 4 x ``WALK_CONTEXTS`` -
1), and the response to it carries the same tag. The walker drives each lookup
valid from a register and holds valid and payload until ready. Each lookup
ready comes from a one-entry hold register in the top and is high while that
register is empty and the core is out of reset. ``dmiss_ready`` comes from a
flop of the AXI port in the same way as a bank's ``miss_ready``.
The four response readies come from registers.

The walker sends the lookups of each kind oldest first. Of the lookups of one
kind that are ready in a cycle, it picks the one for the earliest page, in the
order of the work requests and within a request in page order. The order is
the pick's, and up to three guest-line and four host-leaf lookups picked
earlier may still leave ahead of it. A lookup is passed over only while the
queue of its side is full, or, for a guest-line lookup, while the last
host-leaf lookup picked, which waits in the pick stage while its side's queue
is full, goes to the same bank, so that the two do not reach the bank
together. A host-leaf lookup is ready in a cycle only when every other page of its
request within three slots before or after its leading slot has its guest
entry, and when no earlier page of the request within three slots, whose leaf
line agrees with that of the leading slot in guest page bits 7 to 2, leads a
host-leaf lookup that has not yet left the pick stage. A page joins an earlier
lookup while that lookup waits in the pick stage (section Concurrent cases, two
pages on one line).

The station issues one register access at a time and the next only after
``reg_ack``. ``reg_ack`` for INVALIDATE comes after the drain. While the walker
is in reset it gives no ``reg_ack``. The walker treats ``inv_busy`` as valid
from the fifth ``clk`` edge after the edge that raised ``inv_valid``, because the
pulse passes the bank's input register, the bank's ``stale_busy`` register and
its own ``inv_busy`` register.

mtt_bank
--------

The four banks are identical. The top ties ``bank_id`` to the bank's number.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - registered core reset from the top, active low, synchronous
   * - ``bank_id``
     - in
     - 2
     - this bank's number, registered in the bank
   * - ``lk_valid``, ``lk_ready``
     - in, out
     - 1, 1
     - lookup, ``lk_ready`` is the input buffer's skid-empty flop, low in
       reset
   * - ``lk_kind``, ``lk_addr``, ``lk_tag``
     - in
     - 1, 47, 7
     - kind (0 guest line, 1 host leaf), line address, tag, captured by the
       input buffer. Bits [1:0] of ``lk_addr`` are ignored.
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - response, from the FIFO output register
   * - ``rsp_kind``, ``rsp_tag``, ``rsp_retry``, ``rsp_error``, ``rsp_data``
     - out
     - 1, 7, 1, 1, 256
     - kind and tag of the lookup, retry, error, line
   * - ``miss_valid``, ``miss_ready``, ``miss_addr``, ``miss_slot``
     - out, in, out, out
     - 1, 1, 47, 3
     - miss request, the slot is the MSHR index
   * - ``fill_valid``, ``fill_id``, ``fill_error``, ``fill_data``
     - in
     - 1, 6, 1, 256
     - fill bus, the bank takes IDs whose bits [5:3] equal ``bank_id``
   * - ``inv_valid``, ``inv_kind``
     - in
     - 1, 2
     - invalidation pulse
   * - ``stale_busy``
     - out
     - 1
     - some stale MSHR is still outstanding (registered)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

A lookup is captured at its handshake edge by the bank's input buffer, a head
register with a skid register behind it, both on the free ``clk``. ``lk_ready``
is high while the skid register is empty, so the port takes a lookup at every
edge while the pipeline keeps taking the head. The pipeline takes the head at
an edge at which its own ready register is high. That register is low while a
fill is held and while the response FIFO has no room for another lookup. While
every lookup hits and ``rsp_ready`` stays high, the bank therefore takes three
lookups in every four cycles.

The tag SRAMs are read at the edge that takes the head (stage T), the data SRAM
at the next edge (stage D), and the response register is loaded at the edge
after that. With the head taken at the first edge after the handshake and the
FIFO empty, ``rsp_valid`` is therefore high after the third edge following the
handshake. Responses carry their lookup's kind and tag and can leave in a
different order from the lookups.

A bank answers a lookup in one of these ways.

- A hit is answered with the line, retry 0 and error 0, whatever the MSHRs
  hold, so a hit never waits for an MSHR.
- A miss that finds a busy, non-stale MSHR of the same kind and line with a
  free waiter entry waits for that fill.
- A miss that finds no MSHR for the line takes a free MSHR, sends a miss
  request and waits for the fill.
- Any other miss is answered with retry 1 (data don't care), and the walker
  issues the lookup again.

A miss that allocates takes the free MSHR with the lowest number, which is the
``miss_slot`` of its miss request and the slot of its read's ARID.

A fill answers its waiters one per cycle. A good fill answers with the line and
installs it (an invalid way first, otherwise the way not most recently used).
An error fill answers with error 1 and installs nothing. A stale fill answers
with its data and its error bit and installs nothing. A stale MSHR takes no new
waiters.

Let F be the edge at which the bank's input register captures a fill. The MSHR
takes it at F+1, and the pipeline's ready register falls at F+1, so the
pipeline can still take one lookup from the head at that edge. The input
buffer keeps taking lookups, and ``lk_ready`` falls at the edge that loads the
skid register. With no other fill held, the line is written at F+4 at the
latest and the first waiter's answer enters the response FIFO one edge after
the write. The other waiters follow one per cycle while the FIFO has room. The
MSHR is freed at the edge of its last answer, and the pipeline's ready register
can rise at that edge when no other fill is held. The pipeline then takes the
head at the next edge, and ``lk_ready`` rises at that edge if the skid register
was full.

``miss_ready`` comes from a flop of the AXI port and is high while the port's
pending line for this bank is empty. A miss whose ID has a read outstanding
waits in that line.

When an invalidation makes an MSHR stale, the bank raises ``stale_busy`` no
later than the second ``clk`` edge after its input register takes ``inv_valid``
and holds it until its last stale fill has
answered its waiters. The fill bus carries one beat per cycle and has no ready,
so a bank takes every fill addressed to it.

Reset at the partition ports
----------------------------

While a partition's registered reset is set, every valid and ready output of
that partition is 0 (``wr_ready``, ``run_valid``, the lookup valids, the response
readies, ``dmiss_valid``, ``reg_ack``, ``inv_valid``, ``lk_ready``, ``rsp_valid``,
``miss_valid``, ``stale_busy``) and its inputs are ignored, the fill bus
included. All partitions leave reset in the same cycle.

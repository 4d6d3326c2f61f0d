waterfall-bsid interface
========================

This document specifies what is seen at the ports and in the registers of
``waterfall_bsid``. The testbench and the reference model are written from it.
The plan, the pipeline and the floorplan are in the specification.

The block takes a parsed header whose destination is one of our binding SIDs,
fetches the SR policy that the binding SID names, follows chained binding SIDs
up to a depth of three, joins the fetched segment lists and the header's residual
list into one compressed-SID list, and sends the rewrite engine a 1,024-bit
insert descriptor. Every accepted header gets exactly one descriptor, in
acceptance order, either forwarded or marked dropped with a reason.

Ports
-----

All ports are synchronous to ``core_clk`` except where stated.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - datapath clock, 1.45 GHz
   * - ``axi_clk``
     - in
     - 1
     - control port clock, ``core_clk`` divided by two, rising edges aligned with
       every other ``core_clk`` rising edge
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 200 MHz, used only when ``scan_mode`` is 1
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, active low, asynchronous at the pin
   * - ``axi_rst_n``
     - in
     - 1
     - control port reset, active low, asynchronous at the pin
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - intake handshake; a header is accepted in a cycle where both are high
   * - ``in_header``
     - in
     - 768
     - header, see `Header format`_
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - descriptor handshake; a descriptor is taken in a cycle where both are
       high. ``out_desc`` is stable while ``out_valid`` is high and
       ``out_ready`` is low.
   * - ``out_desc``
     - out
     - 1024
     - insert descriptor, see `Descriptor format`_
   * - ``s_axi_*``
     - 
     - 
     - AXI4-Lite slave, 32-bit data, 16-bit byte address, on ``axi_clk``
       (AW, W, B, AR and R channels; no PROT signals)
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains, used only when ``scan_mode`` is 1

``in_ready`` does not depend combinationally on ``in_valid``, and ``out_valid``
does not depend on ``out_ready``. The upstream may raise ``in_valid`` and drop
it again without a transfer. ``in_header`` is sampled only in the cycle of a
transfer and may change at any other time.

C-SID lists
-----------

A *container* is one 128-bit IPv6 address. We number its 16-bit *units* 0 to 7
from the most significant end, so unit 0 is bits 127:112, the first four hex
digits of the address as it is written.

A list has a *flavor* and a *locator block length* ``B`` in units (1, 2 or 3,
that is 16, 32 or 48 bits). Policies and the residual list are given in the
block's own container layout, which is the same for both flavors: every
container of a list starts with the same locator block in units 0 to ``B-1``,
and the C-SIDs follow the block. For NEXT-C-SID this layout is also the RFC 9800
encoding. For REPLACE-C-SID it is not, and the descriptor carries the RFC 9800
encoding that Joining gives.

.. list-table::
   :header-rows: 1

   * - flavor
     - code
     - C-SID size ``S``
     - units per container after the block, ``P``
   * - NEXT-C-SID
     - 0
     - 1 unit (16 bits)
     - ``8 - B``
   * - REPLACE-C-SID
     - 1
     - 2 units (32 bits)
     - ``8 - B`` rounded down to an even number

With B = 2 a NEXT-C-SID container holds six C-SIDs and a REPLACE-C-SID container
three. Unit ``i`` of a list (counting from 0 over the C-SIDs only) stands in
container ``i / P`` at unit ``B + i % P``. Units that follow the last C-SID are
zero. Unit 7 of a REPLACE-C-SID container with an odd ``8 - B`` is always zero.

The *capacity* of a policy list or a residual list is what its four containers
hold in this layout, ``4 * P / S`` C-SIDs: 28, 24 and 20 with NEXT-C-SID and 12,
12 and 8 with REPLACE-C-SID, for ``B`` = 1, 2 and 3. The joined list has a
bound of its own (see Joining), which is larger for REPLACE-C-SID.

The block compares two lists by flavor, by ``B`` and by the block value (units
0 to ``B-1`` of container 0). Lists that differ in any of the three cannot be
joined.

Binding SIDs
------------

A C-SID is a *local binding SID* when its value, taken as a 32-bit number (a
16-bit C-SID with sixteen zeros above it), has bits 31:10 equal to the
``BSID_PREFIX`` register. Its bits 9:0 are the *policy index*: bits 9:8 are the
bank and bits 7:0 the row. A REPLACE-C-SID binding SID is one 32-bit C-SID, not
two units.

The header's own binding SID (field ``bsid``) must be local, or the header drops
with reason ``NOT_LOCAL``.

Header format
-------------

.. list-table::
   :header-rows: 1

   * - bits of ``in_header``
     - field
     - meaning
   * - 511:0
     - ``residual``
     - residual containers 0 to 3; container ``k`` is bits ``128k+127 : 128k``
   * - 543:512
     - ``bsid``
     - the binding SID that this header was steered by (a NEXT-C-SID binding SID
       in bits 15:0 with bits 31:16 zero, or a REPLACE-C-SID one)
   * - 548:544
     - ``res_count``
     - number of C-SIDs in the residual list, 0 to 28
   * - 549
     - ``res_flavor``
     - flavor of the residual list
   * - 551:550
     - ``res_block_len``
     - ``B`` of the residual list, 1 to 3
   * - 559:552
     - ``inner_nh``
     - Next Header value of the inner packet (41 for IPv6, 4 for IPv4)
   * - 575:560
     - ``inner_len``
     - length in bytes of the inner packet, its own header included; at most
       65,479, so that the outer payload length fits in 16 bits; a larger value
       is not allowed
   * - 583:576
     - ``traffic_class``
     - copied to the outer header
   * - 603:584
     - ``flow_label``
     - copied to the outer header
   * - 611:604
     - ``hop_limit``
     - copied to the outer header
   * - 643:612
     - ``tag``
     - opaque packet handle, returned in the descriptor
   * - 767:644
     - reserved
     - ignored

A ``res_count`` over the residual list's capacity or a
``res_block_len`` of 0 drops the header with reason ``BAD_HEADER``.

Policies
--------

A policy is one row of one bank: four 128-bit list containers and one 64-bit
descriptor word. The policy index selects the bank (bits 9:8) and the row (bits
7:0).

.. list-table::
   :header-rows: 1

   * - bits of the policy descriptor word
     - field
     - meaning
   * - 2:0
     - ``containers``
     - number of containers written, 0 to 4; 0 means that the row holds no
       policy
   * - 7:3
     - ``count``
     - number of C-SIDs in the list, 1 to 28
   * - 8
     - ``flavor``
     - flavor of the list
   * - 10:9
     - ``block_len``
     - ``B`` of the list, 1 to 3
   * - 14:11
     - ``sa_index``
     - source-address table entry for the outer source address
   * - 63:15
     - reserved
     - written as zero, ignored

Only ``containers`` being zero or not matters to the datapath. ``count``,
``flavor`` and ``block_len`` describe the list. Software writes ``containers`` as
``ceil(count * S / P)``. A ``count`` over the list's capacity or a ``block_len``
of 0 drops the header with reason ``BAD_POLICY``.

Chains
------

Only the last C-SID of a fetched list is examined. If it is a local binding SID,
the list *chains*: that C-SID is removed from the list and the policy that it
names is fetched next. A local binding SID anywhere else in a list is carried as
an ordinary C-SID. Software must therefore write a chained binding SID as the
last C-SID of its list. Likewise, a local binding SID in the residual list is
never followed.

The header's binding SID names policy 1. A walk fetches at most three policies.
If list 3 chains, the header drops with ``DEPTH``. If a chained binding SID names
a policy already fetched by this walk (a self-loop included), the header drops
with ``LOOP``, and ``LOOP`` is reported in place of ``DEPTH`` when both apply.

Joining
-------

The joined list is list 1, then list 2 and list 3 where the walk fetched them,
each without its chained binding SID, then the residual list. All lists must
share list 1's flavor, ``B`` and block value, or the header drops with
``MISMATCH``. The residual list is compared even when it holds no C-SID.

The joined list is encoded with list 1's flavor, ``B`` and block into ``C``
containers, as RFC 9800 (Compressed SRv6 Segment List Encoding) gives for the
flavor. Container 0 becomes the outer destination address and containers 1 to
``C-1`` the SRH's segment list. Let ``n`` be the number of C-SIDs of the joined
list and ``U = n * S`` its units.

NEXT-C-SID: unit ``i`` of the joined list goes to container ``i / P``, unit
``B + i % P``, units 0 to ``B-1`` of every container hold the block, and the
units after the last C-SID are zero. ``C = max(1, ceil(U / P))``.

REPLACE-C-SID: container 0 holds the block in units 0 to ``B-1``, the first
C-SID in units ``B`` and ``B+1``, and zero in the rest, so its argument, the C-SID
index, is 0. Every further container is a REPLACE-CSID container in packed
format, with C-SIDs alone and no block. RFC 9800 numbers the four 32-bit
positions of a packed container by C-SID index from the most significant end
(index 0 in units 0 and 1, index 3 in units 6 and 7), and an endpoint takes
index 3 first, then 2, 1 and 0. C-SID ``k`` of the joined list (counted from 0,
``k`` of 1 or more) therefore goes to container ``1 + (k-1) / 4`` at index
``3 - (k-1) % 4``, which is units ``6 - 2 * ((k-1) % 4)`` and
``7 - 2 * ((k-1) % 4)``. A container that is not full holds its C-SIDs in the
least significant positions and zero in the most significant ones, and the
zero C-SID ends the list for the endpoint. ``C = 1 + ceil((n - 1) / 4)``.

``C`` over 4 drops the header with ``OVERFLOW``. The joined list therefore holds
at most ``4 * P`` units with NEXT-C-SID and 13 C-SIDs (26 units) with
REPLACE-C-SID.

Example, NEXT-C-SID with a 32-bit block fcbb:bb00 (B = 2, P = 6) and
``BSID_PREFIX`` = 2, which makes 0x0800 to 0x0bff local binding SIDs:

- Policy 1 (index 0x302) holds ``0003 0b05``. Its last C-SID 0b05 is local, so the
  list chains to policy 0x305 and becomes ``0003``.
- Policy 2 (index 0x305) holds ``0005 0007 0009 000b 000d 000f 0011`` in two
  containers: ``fcbb:bb00:0005:0007:0009:000b:000d:000f`` and
  ``fcbb:bb00:0011::``. Its last C-SID is not local.
- The residual list holds ``0020 0021``.
- The joined list is ``0003 0005 0007 0009 000b 000d 000f 0011 0020 0021``, ten
  units, so ``C = 2``: ``fcbb:bb00:0003:0005:0007:0009:000b:000d`` and
  ``fcbb:bb00:000f:0011:0020:0021::``. The stitch of policy 2 crosses the
  container boundary after 000d, and the block is put back at the head of the
  second container.

Example, REPLACE-C-SID with the same block and prefix. Each C-SID is 32 bits, so a
policy container holds three:

- Policy 0x010 holds ``0001:0002 0001:0003 0001:0004`` in one container,
  ``fcbb:bb00:0001:0002:0001:0003:0001:0004``. The residual list is empty.
- The joined list has three C-SIDs, so ``C = 2``. The destination address is
  ``fcbb:bb00:0001:0002::`` and the SRH's one entry is the packed container
  ``::0001:0004:0001:0003``, with Segments Left 1, Last Entry 0 and Hdr Ext Len
  2. The endpoint at ``0001:0002`` sets Segments Left to 0 and the index to 3,
  and takes ``0001:0003`` from bits 31:0 of the entry. The endpoint at
  ``0001:0003`` takes ``0001:0004`` at index 2, and the endpoint at
  ``0001:0004`` finds zero at index 1 with Segments Left 0, so it is the last
  segment.
- Six C-SIDs ``0001:0002`` to ``0001:0007`` give ``C = 3``:
  ``fcbb:bb00:0001:0002::``, then ``0001:0006:0001:0005:0001:0004:0001:0003``
  and ``::0001:0007``.

Drop reasons
------------

Checks run in list order, and the first that fails gives the reason. For each
fetched list the order is: ``NO_POLICY``, ``BAD_POLICY``, ``MISMATCH``,
``OVERFLOW`` (with the list's units counted without its chained binding SID),
then ``LOOP`` and ``DEPTH``. ``NOT_LOCAL`` and ``BAD_HEADER`` come before
everything else, ``BAD_HEADER`` first. The residual list is checked last for
``MISMATCH`` and then ``OVERFLOW``.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 0
     - ``NONE``
     - forwarded
   * - 1
     - ``BAD_HEADER``
     - ``res_block_len`` is 0, or ``res_count`` is over the residual list's
       capacity
   * - 2
     - ``NOT_LOCAL``
     - the header's ``bsid`` is not a local binding SID
   * - 3
     - ``NO_POLICY``
     - a fetched row has ``containers`` = 0 (never written since the last core
       reset, or written empty)
   * - 4
     - ``BAD_POLICY``
     - a fetched row has ``block_len`` = 0 or a ``count`` of 0 or over its
       capacity
   * - 5
     - ``MISMATCH``
     - a list's flavor, ``B`` or block differs from list 1's
   * - 6
     - ``OVERFLOW``
     - the joined list needs more than four containers
   * - 7
     - ``LOOP``
     - a chained binding SID names a policy that this walk already fetched
   * - 8
     - ``DEPTH``
     - list 3 chains

Descriptor format
-----------------

The descriptor holds the outer IPv6 header and the reduced SRH as fields, not in
wire order. The rewrite engine serializes them.

.. list-table::
   :header-rows: 1

   * - bits of ``out_desc``
     - field
     - value when forwarded
   * - 127:0
     - ``outer_da``
     - container 0 of the encoded joined list
   * - 255:128
     - ``outer_sa``
     - source-address table entry ``sa_index`` of policy 1
   * - 639:256
     - ``srh_list``
     - SRH segment list entries 0 to 2, entry ``j`` in bits ``256+128j+127 :
       256+128j``; entry ``j`` is container ``C-1-j`` for ``j < C-1``, and zero
       above
   * - 647:640
     - ``srh_next_header``
     - ``inner_nh``
   * - 655:648
     - ``srh_hdr_ext_len``
     - ``2 * (C-1)``
   * - 663:656
     - ``srh_routing_type``
     - 4
   * - 671:664
     - ``srh_segments_left``
     - ``C-1``
   * - 679:672
     - ``srh_last_entry``
     - ``C-2``
   * - 695:680
     - ``outer_payload_len``
     - ``inner_len + 8 + 16 * (C-1)`` with an SRH, ``inner_len`` without
   * - 703:696
     - ``outer_next_header``
     - 43 with an SRH, ``inner_nh`` without
   * - 711:704
     - ``outer_traffic_class``
     - ``traffic_class``
   * - 731:712
     - ``outer_flow_label``
     - ``flow_label``
   * - 739:732
     - ``outer_hop_limit``
     - ``hop_limit``
   * - 742:740
     - ``containers``
     - ``C``, 1 to 4
   * - 743
     - ``srh_present``
     - 1 when ``C`` > 1
   * - 744
     - ``dropped``
     - 0
   * - 748:745
     - ``reason``
     - 0
   * - 780:749
     - ``tag``
     - the header's ``tag``
   * - 796:781
     - ``sequence``
     - acceptance number of the header modulo 65,536, counted from 0 after a core
       reset
   * - 1023:797
     - reserved
     - zero

A result of one container gets no SRH: ``srh_present`` is 0, and the SRH fields
and ``srh_list`` are zero. The SRH flags and tag are zero and not carried.

A dropped header's descriptor has ``dropped`` = 1, its ``reason``, ``tag`` and
``sequence``, and every other field zero.

Example: ``C = 3`` gives ``outer_da`` = container 0, ``srh_list`` entry 0 =
container 2, entry 1 = container 1, entry 2 = 0, Segments Left 2, Last Entry 1,
Hdr Ext Len 4, and an outer payload length of ``inner_len + 40``.

Ordering and throughput
-----------------------

Descriptors leave in acceptance order, whatever the chain depths. With
``out_ready`` held high and every policy read in a bank that no other read needs
in that cycle, the block takes one header per cycle when ``LANES`` is 4 or more
and ``LANES / 4`` headers per cycle below that.

The latency from the cycle in which a header is accepted to the first cycle in
which its descriptor is on ``out_desc`` with ``out_valid`` high is 14, 18 and 19
cycles at chain depths one, two and three, for a header alone in a block that is
out of its post-reset clear. A header that drops before its first fetch
(``BAD_HEADER``, ``NOT_LOCAL``) takes 14 cycles. A walk goes on after
``MISMATCH`` or ``OVERFLOW`` and fetches every list that chains, so its latency
is that of its depth. Under load a header can take longer, and the testbench
does not hold the block to a figure there.

Control registers
-----------------

The control port is AXI4-Lite with 32-bit data. Every register is 32 bits at a
word-aligned byte address. ``s_axi_wstrb`` must be all ones. A write with
another strobe, or an access to an address not listed (an address that is not
word-aligned included), completes with SLVERR and changes nothing; a read of
such an address returns zero. Reads of write-only fields return zero, and a
write to a read-only register completes with OKAY and changes nothing. Bits
that a register's row does not list read zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x57460003; bits 15:0 are the revision
   * - 0x0004
     - ``STATUS``
     - RO
     - bit 0 ``clearing`` (the post-reset clear of the policy store is running),
       bit 1 ``commit_busy`` (a ``POLICY_COMMIT`` write has reached the core and its bank
       write is not done yet), bits 10:8 ``LANES``; bits 7:2 and 31:11 read zero
   * - 0x0008
     - ``BSID_PREFIX``
     - RW
     - bits 21:0, reset 0
   * - 0x0010
     - ``POLICY_INDEX``
     - RW
     - bits 9:0, the policy that the next commit writes, reset 0
   * - 0x0014
     - ``POLICY_COMMIT``
     - WO
     - writing any value commits the staging register to ``POLICY_INDEX``
   * - 0x0100 to 0x0144
     - ``STAGE[0..17]``
     - WO
     - staging register, word ``w`` at 0x0100 + 4w: words 0 to 15 are list
       containers 0 to 3, four words each, word ``4c`` holding bits 31:0 of
       container ``c``; words 16 and 17 are the descriptor word, bits 31:0 then
       63:32; keeps its words after a commit; it has no reset, so after power-up
       and after a core reset its words are undefined until written
   * - 0x0200 to 0x02FC
     - ``SOURCE[0..15]``
     - RW
     - source-address table, entry ``e`` at 0x0200 + 16e, four words, the first
       holding bits 31:0, reset 0
   * - 0x0400
     - ``CNT_ACCEPTED``
     - RO
     - headers accepted
   * - 0x0404
     - ``CNT_FORWARDED``
     - RO
     - descriptors taken with ``dropped`` = 0
   * - 0x0408
     - ``CNT_DROPPED``
     - RO
     - descriptors taken with ``dropped`` = 1
   * - 0x0420 + 4r
     - ``CNT_REASON[r]``
     - RO
     - descriptors taken with reason ``r``, for ``r`` = 1 to 8

Counters are 32 bits, count at ``core_clk``, stop at 0xFFFFFFFF and clear on a
core reset. A descriptor counts when ``out_valid`` and ``out_ready`` are both
high. A read returns the count since the previous read of that counter.

The core captures a read's value for the response in one ``core_clk`` cycle,
the cycle before it acknowledges the read. A read of a counter clears the
counter in that cycle. An event in the same cycle counts into the cleared
counter, so every event is returned by exactly one read or is still in the
counter. With ``event`` the counter's event of that cycle and ``clear`` the
capture cycle of a read of that counter, the next value is
``clear ? event : (event && count != 32'hFFFFFFFF ? count + 1 : count)``. A
counter at 0xFFFFFFFF with an event and a read in one cycle returns 0xFFFFFFFF
and restarts at 1.

For example, with ``CNT_ACCEPTED`` at 0 and 1,000 headers accepted before a
first read, that read returns 1,000. If 3 more headers are accepted and one of
them in the first read's capture cycle, a second read returns 3, the one in the
capture cycle included. Two reads with nothing accepted between them return 0
the second time.

A counter read is passed on to the core like a write (see `A transfer across a
reset`_), and the edge at which it is passed on decides its effect: a read
passed on at or before the entry edge of an AXI reset clears the counter all
the same, and its value is lost with the response.

Policy write and commit
-----------------------

Software writes the eighteen ``STAGE`` words, sets ``POLICY_INDEX`` and writes
``POLICY_COMMIT``. The commit writes all five macros of the bank in one cycle, so
a walk reads either the old policy or the new one, never a mix. The B response
of the ``POLICY_COMMIT`` write is sent after the bank write is done. A header
accepted in a cycle in which ``s_axi_bvalid`` of that write is high, or later,
sees the new policy. For a header
already in flight the order of its reads against the commit is free: each of its
reads sees the old or the new row, and a chained walk can see the old policy 1
and the new policy 2.

A write to ``STAGE`` or ``POLICY_INDEX`` while a commit is in progress waits
until the commit is done. Bank reads have priority over a commit. Once a
waiting commit has lost its bank to a read, no first step is granted to any bank
until it is done, so it waits at most for the walks already started.

Commits are held off during the post-reset clear. A commit written then
completes after the clear. A ``POLICY_COMMIT`` write that an AXI reset cuts off
after the slave has passed it on still commits (see `A transfer across a
reset`_).

Resets
------

The block has two reset domains. Each reset pin reaches only a two-flop
synchronizer on its own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - enters reset
   * - ``core_rst_n``
     - datapath, policy store, control registers, counters
     - 9 ``core_clk`` cycles
     - on the 8th ``core_clk`` rising edge after the pin falls
   * - ``axi_rst_n``
     - AXI4-Lite protocol logic
     - 4 ``axi_clk`` cycles
     - on the 2nd ``axi_clk`` rising edge after the pin falls

Both clocks must run during a reset. The edges are counted from the first edge
at which the synchronizer sees the pin low, so metastability can add one.

A core reset is requested by the synchronizer's output, two ``core_clk`` edges
after the pin falls. From that edge ``in_ready`` is low, and from the next
``axi_clk`` edge every AXI ready is low. A request that the slave accepts at
that ``axi_clk`` edge, with a ready still high in the cycle before, counts as
accepted before the request. Six ``core_clk`` edges later, when the
AXI readies have been low for at least one full ``axi_clk`` cycle, the core
domain enters reset. The sequence runs to its end once requested, even if the
pin rises again. The core leaves reset two ``core_clk`` edges after the pin
rises and then clears every policy descriptor row (256 cycles). ``in_ready``
stays low and commits are held off until the clear ends. The first header can
be accepted at the 258th ``core_clk`` edge after the core leaves reset. Policies
and counters do not survive a core reset.

From the request until two ``axi_clk`` edges after the core leaves reset, the
AXI slave accepts no new request: the first request after a core reset is taken
at the second ``axi_clk`` edge after the core leaves reset. A request that it had
accepted before completes with SLVERR, and a read returns zero. Such a write is
lost, since the core reset clears every register but ``STAGE``, and every
counter, anyway.

An AXI reset alone leaves the datapath running and the registers as they are. A
request that was in progress is abandoned without a response. The control port
leaves reset on the 2nd ``axi_clk`` edge after ``axi_rst_n`` rises, counted as
for the fall, and takes the first new request at the second ``axi_clk`` edge
after that.

A transfer across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The slave passes a request to the core at the ``axi_clk`` edge after its last
request handshake (AW and W for a write, AR for a read). Two edges decide what
becomes of a request that a reset meets:

- the *notice edge* of a core reset, the first ``axi_clk`` edge after the reset
  request (the edge at which the readies fall, see above);
- the *entry edge* of an AXI reset, the 2nd ``axi_clk`` edge after ``axi_rst_n``
  falls, after which the control port drives no ready and no valid.

A core reset alone answers every request accepted up to its notice edge. A
response already offered at the notice edge (``s_axi_bvalid`` or
``s_axi_rvalid`` high there) completes as offered, OKAY and with the data read.
Any other is SLVERR with zero data, raised at the notice edge, or at the edge
after the request handshake if that handshake is at the notice edge itself. No
effect of the request survives: the core reset clears every register but
``STAGE``, and every counter, and the post-reset clear empties every policy
row, a row that the commit had written included. A write of which only AW or
only W was taken by the notice edge completes with SLVERR after the reset and
has no effect.

An AXI reset alone completes a response whose handshake is at or before its entry
edge; any other request gets no response. A write that the slave passed on at or
before the entry edge takes effect in full all the same: the register is
written, and a ``POLICY_COMMIT`` commits the whole staged policy to the row that
``POLICY_INDEX`` names. That commit is in progress until its bank write, like any
other: it waits for the post-reset clear if one is running, ``commit_busy`` is
set, and writes to ``STAGE`` and ``POLICY_INDEX`` wait for it. A write passed on
after the entry edge has no effect, so a policy is written whole or not at all. A
counter read passed on at or before the entry edge clears the counter, and one
passed on after it has no effect.

When both pins fall in the same cycle, the notice edge is the entry edge. A
response offered before it completes there as offered; any other request gets
no response, and no effect survives the core reset. The first new request is
taken at the later of the two edges given above.

The testbench run ``reset_transfer`` applies these rules on an idle block with
``s_axi_bready`` and ``s_axi_rready`` high. There a ``POLICY_COMMIT`` write is
answered at the 5th ``axi_clk`` edge after its handshake (10 ``core_clk``
cycles) and a read of ``CNT_ACCEPTED`` at the 4th (8 cycles). With the pins
falling at minimum length in cycle ``k``, counted in ``core_clk`` cycles from the
handshake edge (``k`` = 0: the first edge at which the synchronizer sees the pin
low is the handshake edge), the rules give:

.. list-table::
   :header-rows: 1

   * - reset
     - ``POLICY_COMMIT`` write
     - read of ``CNT_ACCEPTED``
   * - ``core_rst_n`` alone
     - SLVERR for ``k`` up to 6, OKAY from 7; the row is empty after the clear
     - SLVERR and zero for ``k`` up to 4, OKAY with the count from 5
   * - ``axi_rst_n`` alone
     - no response for ``k`` up to 6, OKAY from 7; the new policy is in the row
       from ``k`` = -1, the old one stays at ``k`` = -2
     - no response for ``k`` up to 4, OKAY with the count from 5; the counter is
       cleared from ``k`` = -1 and keeps its count at ``k`` = -2
   * - both
     - no response for ``k`` up to 6, OKAY from 7; the row is empty after the clear
     - no response for ``k`` up to 4, OKAY with the count from 5

A header or a descriptor in flight when the core enters reset is lost. The
upstream and the rewrite engine must reset with the block or discard their side
of the transfer. ``out_valid`` is low from the cycle that begins at the entry
edge of a core reset (the edge at which the core domain enters reset); a
descriptor taken at that edge has been transferred.

Test modes
----------

With ``scan_mode`` = 1, ``scan_clk`` clocks every flop and macro through a
clock multiplexer at each functional clock root, and the synchronized resets
are held inactive. ``scan_en`` = 1 shifts the 16 chains, each from ``scan_in[i]``
to ``scan_out[i]``, with lengths that differ by at most one. ASAP7's scan flops
have only an inverted output, so a chain may invert: the chain map in the
integration notes gives each chain's length and polarity.

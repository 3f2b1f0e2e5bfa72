Manduria-ATU interface
======================

The translator has four fabric ports on its north edge and four media ports, the AXI4-Lite
slave, clocks, resets and scan on its south edge. Every port is synchronous to ``clk`` except
``s_axil_*``, which is synchronous to ``axi_clk``. Every valid/ready channel follows the AXI
rule: a transfer happens on a rising edge at which both valid and ready are high, valid never
waits for ready, and valid and data hold until the transfer.

Ports of ``atu_top``
--------------------

=====================  =========  =====  ====================================================
Port                   Direction  Width  Function
=====================  =========  =====  ====================================================
``clk``                in         1      core clock, 1.125 GHz
``axi_clk``            in         1      ``clk`` divided by two, rising edges aligned
``rst_n``              in         1      synchronous reset of the ``clk`` domain, active low
``axi_rst_n``          in         1      synchronous reset of the ``axi_clk`` domain, active low
``fab<p>_req_valid``   in         1      request from fabric port p (p = 0 to 3)
``fab<p>_req_ready``   out        1
``fab<p>_req_hdr``     in         104    request header
``fab<p>_rsp_valid``   out        1      fault response to fabric port p
``fab<p>_rsp_ready``   in         1
``fab<p>_rsp_data``    out        32     fault response
``med<c>_cmd_valid``   out        1      command to media channel c (c = 0 to 3)
``med<c>_cmd_ready``   in         1
``med<c>_cmd_data``    out        96     command
``med<c>_wr_valid``    out        1      copy write data, one beat for each copy write command
``med<c>_wr_ready``    in         1
``med<c>_wr_data``     out        512
``med<c>_rd_valid``    in         1      copy read data, one beat for each copy read command
``med<c>_rd_ready``    out        1
``med<c>_rd_data``     in         512
``s_axil_aw*``         in/out            ``awvalid``, ``awready``, ``awaddr[17:0]``, ``awprot[2:0]``
``s_axil_w*``          in/out            ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
``s_axil_b*``          in/out            ``bvalid``, ``bready``, ``bresp[1:0]``
``s_axil_ar*``         in/out            ``arvalid``, ``arready``, ``araddr[17:0]``, ``arprot[2:0]``
``s_axil_r*``          in/out            ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
``scan_en``            in         1      shift enable, 0 in functional mode
``scan_in``            in         9      chain inputs
``scan_out``           out        9      chain outputs
=====================  =========  =====  ====================================================

``awprot``, ``arprot`` and ``wstrb`` are accepted and ignored. Every write takes all 32 bits.

Formats
-------

Request header (``fab<p>_req_hdr``):

========  ==========  =====================================================
Bits      Field       Use
========  ==========  =====================================================
103:80    opcode      bits 87:80 the opcode, 103:88 attributes, passed on
79:64     tag         passed on
63:52     source      source port ID, checked against the entry's owner
51:0      address     fabric address
========  ==========  =====================================================

Opcode bit 0 (header bit 80) set marks a write, which needs write permission. All other
opcode and attribute bits are carried to the command unchanged.

Fabric address:

========  ================  ===================================================
Bits      Field             Use
========  ================  ===================================================
51:40     window            must equal ``WINDOW``, else fault ``OUT_OF_WINDOW``
39:32     local segment     directory index in the slice
31:30     slice             the slice that owns the segment
29:21     block             2 MiB block in the 1 GiB segment
20:6      line              64 B line in the block, used by migration steering
5:0       byte              carried to the command
========  ================  ===================================================

Fault response (``fab<p>_rsp_data``), sent to the port that the request came from:

========  ========  ============================
Bits      Field     Use
========  ========  ============================
31:16     tag       the request's tag
15:4      source    the request's source port ID
3:0       code      fault code, below
========  ========  ============================

=====  ===================  =======================================================
Code   Name                 Cause
=====  ===================  =======================================================
1      ``OUT_OF_WINDOW``    address bits 51:40 differ from ``WINDOW``
2      ``UNMAPPED``         directory word invalid, block at or past the count, or
                            block table entry invalid
3      ``REFUSED``          owner neither the source nor 0xFFF, or a write where the
                            segment or the entry is not writable
4      ``ECC``              the block table word has an uncorrectable error
=====  ===================  =======================================================

Checks are made in the order of the table's rows within each step: window first, then the
directory word, then the block table word's check bits, then the entry's valid bit, owner and
write permission. The first that fails gives the code.

Command (``med<c>_cmd_data``):

========  ==============  ===========================================================
Bits      Field           Use
========  ==============  ===========================================================
95:72     opcode          the request's opcode field; 0x000000 copy read, 0x000001
                          copy write
71:56     tag             the request's tag; the line number for copy commands
55:44     source          the request's source port ID; 0xFFF for copy commands
43:9      media address   media block (14 bits) and address bits 20:0
8:7       ingress port    the fabric port that the request came from; 0 for copies
6         migrated        the request was steered to the new block of a migration; 0 for
                          copy commands
5         corrected       the block table word had a corrected single-bit error
4         copy            issued by the copy engine
3:0       reserved        0
========  ==============  ===========================================================

Media address bits 34:33 (command bits 43:42) are the channel, so a command always leaves
on the port of its channel.

Tables
------

Each slice holds a directory of 256 words and a block table of 4,096 entries.

Directory word:

========  ==========  ====================================================
Bits      Field       Use
========  ==========  ====================================================
31        valid
30        writable    segment may be written
29:22     reserved    written as 0, read back as written
21:10     base        first block table entry of the segment
9:0       count       number of mapped blocks, 0 to 512
========  ==========  ====================================================

Block ``b`` of a valid segment with ``b < count`` uses entry ``(base + b) mod 4096``. The
ranges of the valid segments of one slice must not overlap. The design does not check this,
and with overlapping ranges a migration steers only the block that it names.

Block table entry:

========  =============  ==========================================================
Bits      Field          Use
========  =============  ==========================================================
27        valid
26        writable       entry may be written
25:14     owner          source port ID allowed to use the block; 0xFFF allows any
13:0      media block    2 MiB media block; bits 13:12 select the channel
========  =============  ==========================================================

Entries ``2k`` and ``2k+1`` share word ``k``, stored with 8 check bits of a (64,56) SEC-DED
code. Word bits 27:0 hold the even entry, 55:28 the odd entry and 63:56 the check bits. A
single-bit error is corrected on every read. Errors found by lookups are counted
(``ECC_CORRECTED``, ``ECC_UNCORRECTABLE``), and those found by table reads and
read-modify-writes are not. The stored word is not repaired by a lookup.

Translation
-----------

A request is translated by the slice that its address bits 31:30 name, and leaves as a
command on the channel of its media block, or as a fault on its own fabric port. The command
carries media address ``{media_block, address[20:0]}``, with the media block taken from the
entry, or from the migration registers when the request is steered (below).

Latency is counted from the rising edge at which the fabric port accepts a request to the
rising edge at which the media port accepts its command. It is 11 cycles for every request,
hit or miss, when no other request competes for a station on its path and the media port is
ready. A fault reaches its fabric response port in the same number of cycles.

Each slice translates one request per cycle. Four requests per cycle are translated in
total when the four ports send to four different slices and the four slices send to four
different channels in the same cycle. Block table writes at one per 16 cycles per slice do
not reduce this. Two cases run below full rate: a stream in which every lookup misses and
lands on one bank, and a stream in which every lookup misses while directory words are
written. Each table access then takes one lookup slot. A directory word write or a
whole-word write is one access, and a slice runs at 15/16 of full rate at the highest write
rate. A block table entry write is two accesses to its bank, the read and the write-back, so
a stream on one bank runs at 14/16 when the entries written lie in that bank.

Ordering and collisions
-----------------------

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
Two requests of one port to one slice      Commands leave in request order on each channel.
                                           Commands for different channels, and faults, are
                                           not ordered against each other.
Requests of different ports                Order is free, including two requests to one
                                           block.
Lookup against a table write               A request accepted before the write's AXI
                                           response may see the old or the new contents. Every
                                           request accepted in the cycle of the response or
                                           later sees the new contents.
Request against a ``WINDOW`` write         A request accepted after the edge of the write's
                                           AXI response uses the new window, and one accepted
                                           earlier may use either.
Cache fill against an invalidation         The invalidation wins. A miss in flight when a
                                           table write or a migration invalidates the cache
                                           does not fill it.
Two writes to one entry or word            They take effect in AXI order. An operation is
                                           sent on to a slice only after the slice has made
                                           the memory accesses of the previous one.
Write to the entry being migrated          Refused with ``SLVERR`` while the migration is
                                           active.
Media block reuse                          A table write's response, and the end of a
                                           migration, wait until every command translated
                                           before the write has been accepted at its media
                                           port, so software may reuse the old media block
                                           at once.
=========================================  ====================================================

Migration
---------

A migration copies one 2 MiB block, named by its slice and 17-bit block number
(``MIG_BLOCK``), from media block ``MIG_OLD`` to ``MIG_NEW``, and then rewrites block table
entry ``MIG_ENTRY`` of that slice with the new media block. Software must name the entry that
the block maps to. The copy runs in ascending line order in batches of 64 lines. ``W``
(the watermark, ``MIG_STATUS[31:16]``) counts the lines that have been written to the new
block and accepted at its media port. ``R`` counts the lines that have been read from the old
block.

While the migration is active, every request to the block is steered by its line ``L``:

==========================  =============================  ==================================
Request                     Condition                      Goes to
==========================  =============================  ==================================
read                        ``L < W``                      new block, ``migrated`` set
read                        ``L >= W``                     old block
write                       ``L < W``                      new block, ``migrated`` set
write                       ``L >= R``                     old block
write                       ``W <= L < R``                 held until ``W > L``
write                       while a batch is being fenced  held until the fence drops
==========================  =============================  ==================================

Faults are found as for any request. A held write holds the slice's input, so requests
behind it wait too. While a migration is active, no other block table entry may map to
``MIG_OLD`` or ``MIG_NEW``, because steering follows only the block that ``MIG_BLOCK`` names. Before each batch the engine fences writes to the block and waits until
every write to the old channel that left the owner slice's input before the slice saw the
fence has been accepted at the media port, including writes translated before the migration
started. Copy reads of a batch therefore follow every earlier write to the old block.

Copy commands go out on ``med<c>_cmd`` with the copy bit set. A copy read on channel c is
answered by one beat on ``med<c>_rd``, in the order of the copy reads on that channel. A copy
write command is paired, in order, with one beat on ``med<c>_wr``, which may be accepted
before, with or after its command. The slices' commands take priority on a channel, except
that the engine gets one grant in four on a channel where it is waiting.

When ``W`` reaches 32,768, the engine rewrites the entry through the slice's
read-modify-write, invalidates all four caches and waits until every command translated
before the rewrite has been accepted at its media port. The rewrite is made only once the
owner slice steers by the final ``W``, so no request translated after it goes to the old
block. The engine then clears ``active`` and sets ``done``. If the word holding the entry
has an uncorrectable error, the entry is not written, ``active`` stays set, ``ecc_stop`` is
set and steering goes on to the new block for every line. Software then repairs the word with a whole-word write (``WORD_WRITE``, allowed on
the migrating word only in this state) and writes ``MIG_CONTROL.retry``, which repeats the
rewrite.

Register map
------------

The AXI4-Lite slave decodes 18 address bits. Reads and writes are 32 bits wide. Responses
are ``OKAY`` (0), ``SLVERR`` (2) or ``DECERR`` (3) for an address outside the map. Up to
16 writes are outstanding, of which at most four wait to be sent on to their slices. While
four wait, the slave takes no further write address. Responses come back in the order of
the write addresses.

=================  ===========================  ======  =======================================
Address            Name                         Access  Contents
=================  ===========================  ======  =======================================
0x00000-0x0FFFC    block table entry            RW      slice = A[15:14], entry = A[13:2];
                                                        entry in bits 27:0
0x10000-0x10FFC    directory word               RW      slice = A[11:10], index = A[9:2]
0x20000            ``ID``                       RO      0x41545501
0x20004            ``WINDOW``                   RW      bits 11:0, address bits 51:40
                                                        of the mapped window; reset 0
0x20008            ``STATUS``                   RO      bit 0 the ``clk`` domain is in reset
0x20010            ``WORD_EVEN``                RW      bits 27:0, even entry for ``WORD_WRITE``
0x20014            ``WORD_ODD``                 RW      bits 27:0, odd entry for ``WORD_WRITE``
0x20018            ``WORD_WRITE``               WO      slice = bits 12:11, word = bits 10:0
0x2001C            ``ECC_INJECT``               RW      bits 5:0 first bit, 6 its enable,
                                                        13:8 second bit, 14 its enable
0x20020-0x2002C    ``ECC_CORRECTED[s]``         RO      corrected errors found by lookups in
                                                        slice s, saturating
0x20030-0x2003C    ``ECC_UNCORRECTABLE[s]``     RO      uncorrectable errors found by lookups
                                                        in slice s, saturating
0x20040            ``TABLE_ERROR``              RW1C    bit s: a write to slice s was refused
                                                        for an uncorrectable word
0x20050            ``MIG_BLOCK``                RW      bits 18:17 slice, 16:0 block
0x20054            ``MIG_OLD``                  RW      bits 13:0, old media block
0x20058            ``MIG_NEW``                  RW      bits 13:0, new media block
0x2005C            ``MIG_ENTRY``                RW      bits 11:0, the block's table entry
0x20060            ``MIG_CONTROL``              WO      bit 0 start, bit 1 retry
0x20064            ``MIG_STATUS``               RO      bit 0 active, 1 copying (``active``
                                                        with ``W`` below 32,768), 2 ecc_stop,
                                                        3 done, 31:16 ``W``
=================  ===========================  ======  =======================================

Writes to read-only registers and to unused addresses inside 0x20000-0x200FF are ignored
and answered ``OKAY``. Unused addresses there read 0, and so do ``WORD_WRITE`` and
``MIG_CONTROL``. Addresses elsewhere answer ``DECERR``.

A block table entry write reads the word, corrects it, replaces the entry, recomputes the
check bits and writes the word back. It answers ``SLVERR`` and leaves the word unchanged
when the word has an uncorrectable error (``TABLE_ERROR`` is then set), or when the entry
is the one being migrated and ``active`` is set. A read returns the corrected entry, or 0
with ``SLVERR`` when the word is uncorrectable.

``WORD_WRITE`` writes word ``k`` of a slice with ``WORD_EVEN``, ``WORD_ODD`` and fresh check
bits, without reading it. It is how software initialises the block table after power-on,
when the banks hold random words, and how it repairs an uncorrectable word. It answers
``SLVERR`` when the word holds the migrating entry and ``active`` is set, unless
``ecc_stop`` is set.

``ECC_INJECT`` applies to the next block table write, entry or whole word, and then clears.
Each enabled bit position (0 to 63) of the stored word is inverted after the check bits are
computed. One bit gives a correctable word, two an uncorrectable one.

``MIG_CONTROL.start`` answers ``SLVERR`` while a migration is active. ``retry`` answers
``SLVERR`` unless ``ecc_stop`` is set. ``done`` clears at the next start.

Every table write invalidates the whole cache of its slice, and a refused write leaves the
cache as it is. The response is sent when the
write has been made and every command that the slice translated before it has been accepted
at its media port. Writes to one slice are at least 16 ``clk`` cycles apart.

Resets
------

Each reset must be held for at least 16 cycles of its clock. The two resets act together,
as the joint reset, when a rising edge of ``axi_clk`` finds both low, and one such edge is
enough. Resets that share no such edge each act alone, in either order and however closely
one follows the other.

Both resets are registered on their way in (``rst_n`` once at the top and once more in each
slice), so a reset takes hold by the third rising edge of its clock at which it is low. On
the fabric and media ports a transfer at the first two such edges is made as in normal
operation, and what it carried is then dropped by the reset. The AXI4-Lite port can transfer
only at the first such edge of ``axi_rst_n``, and its readies and valids are low from the
second. From the third edge until the reset ends, the ports behind the domain accept
nothing: every ready of that domain is low and every valid is low. After the reset rises, a
port may stay closed for up to three more edges of its clock before it opens.

=========================  ========================================================================
Reset                      Effect
=========================  ========================================================================
both together              Everything is cleared, the migration state included. SRAM contents are
                           undefined until software writes them.
``rst_n`` alone            Pipelines, queues, caches and the ECC counters are cleared. The SRAM
                           contents and the migration state (``active``, the block, both media
                           blocks and ``W``) are kept. A copy pauses, reads in flight are
                           dropped, ``R`` returns to ``W`` (or past the last line whose write
                           command or data was accepted, when that lies beyond ``W``) and the
                           copy resumes from ``W`` when the reset ends, so requests to the block
                           are steered correctly throughout. The AXI slave keeps its own
                           registers accessible and holds every access to the tables,
                           ``WORD_WRITE`` and ``MIG_CONTROL`` until the reset ends. Such an
                           address may still be taken up to the second rising edge of
                           ``axi_clk`` at which ``rst_n`` is low (the third or the fourth edge of
                           ``clk``). That access is made after the reset or answered ``SLVERR``. A
                           table write that the reset interrupted is answered ``SLVERR``. It may
                           or may not have reached the SRAM, so software writes the entry again.
``axi_rst_n`` alone        AXI transactions in flight are dropped. ``WINDOW``, ``WORD_EVEN``,
                           ``WORD_ODD``, ``ECC_INJECT``, ``TABLE_ERROR``, ``MIG_BLOCK``,
                           ``MIG_OLD``, ``MIG_NEW`` and ``MIG_ENTRY`` return to 0. The ECC
                           counters and ``MIG_STATUS`` are kept. Translation and copying go on
                           with the window and migration values that the ``clk`` domain holds.
=========================  ========================================================================

Media ports across a reset of ``rst_n`` alone: the engine keeps the counts of copy write
commands and data beats accepted and of copy reads outstanding. After the reset it first
sends the missing half of every write whose command or data was accepted alone, then takes
and drops exactly the read beats that are still owed, and only then issues a new copy read,
so a media controller that was not reset stays in step. Fabric writes to the lines with one
half accepted are held until ``W`` has passed them.

Scan
----

In scan mode ``scan_en`` is 1 and both clocks run at 100 MHz in phase. Chains 0 to 7 hold
``clk`` flops and pass through slice ``k / 2``. Chain 8 holds the ``axi_clk`` flops.
Chains stay inside one clock domain. The scan flops invert, so a chain shifts the complement
of every other stage; the chain lengths and inversions are given with the netlist.

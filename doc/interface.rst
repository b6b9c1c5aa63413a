Interface
=========

Merino-MAC is seen by the fabric through its ports and its APB registers.
This chapter gives what each port carries, cycle by cycle, and the outcome
wherever two requests meet on one register, entry or bank. The arithmetic
is in the Arithmetic chapter.

Cycles are counted by rising edges of ``clk``. An input is sampled at an
edge, and a register output changes just after one. "Edge n + 3" means the
third edge after edge n.

Block ports
-----------

``WEIGHT_DEPTH`` (D) is 8, so ``op_wsel`` is three bits a slice. Slice ``k``
(0 to 15, south to north) takes bits ``[k*w +: w]`` of each operand bus of
width ``w`` a slice.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``op_valid``
     - in
     - 16
     - clk
     - slice k has a vector this cycle
   * - ``op_data``
     - in
     - 1280
     - clk
     - ten 8-bit elements a slice, element 0 in the low byte
   * - ``op_scale``
     - in
     - 128
     - clk
     - E8M0 scale a slice
   * - ``op_wsel``
     - in
     - 48
     - clk
     - weight vector of the bank, 0 to D-1
   * - ``op_bank``
     - in
     - 16
     - clk
     - bank that is read
   * - ``op_tag``
     - in
     - 32
     - clk
     - accumulator entry
   * - ``op_first``
     - in
     - 16
     - clk
     - the sum replaces its entry
   * - ``pl_valid``
     - in
     - 1
     - clk
     - preload beat offered
   * - ``pl_ready``
     - out
     - 1
     - clk
     - preload beat taken when both are high
   * - ``pl_first``
     - in
     - 1
     - clk
     - first beat of a load
   * - ``pl_bank``
     - in
     - 1
     - clk
     - bank that the load writes
   * - ``pl_data``
     - in
     - 16
     - clk
     - two elements, the even one in [7:0]
   * - ``res_valid``
     - out
     - 1
     - clk
     - an accumulator entry was updated
   * - ``res_tag``
     - out
     - 2
     - clk
     - the entry
   * - ``res_data``
     - out
     - 32
     - clk
     - its new FP32 value
   * - ``casc_in_valid``, ``casc_in_first``, ``casc_in_tag``, ``casc_in_data``
     - in
     - 1, 1, 2, 32
     - clk
     - cascade from the block below (south edge)
   * - ``casc_out_valid``, ``casc_out_first``, ``casc_out_tag``, ``casc_out_data``
     - out
     - 1, 1, 2, 32
     - clk
     - cascade to the block above (north edge)
   * - ``apb_pclk``, ``apb_presetn``
     - in
     - 1, 1
     -
     - APB clock, 100 MHz and asynchronous to ``clk``, and its reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - apb_pclk
     - APB3 request
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - apb_pclk
     - APB3 response
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, and test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 66, 66
     - clk or apb_pclk
     - chains 4k to 4k+3 in slice k, chain 64 on ``clk`` and 65 on
       ``apb_pclk`` in the control region

``scan_en`` is held low in functional operation. ``casc_out_first``,
``casc_out_tag``, ``casc_out_data``, ``res_tag`` and ``res_data`` are free
while their valid is low.

Operands
--------

Slice ``k`` samples its operand fields at every edge. Where ``op_valid[k]``
is high, the slice is out of reset and the block is enabled, the vector is
taken. Otherwise the slice's own value is +0.

The fabric skews operands by three cycles a slice. A wavefront is one
vector for each slice, sampled by slice 0 at edge ``n`` and by slice ``k``
at edge ``n + 3k``. Its sum leaves the block as follows.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - slice 0 samples its operands
     - n
   * - the block samples ``casc_in_*``
     - n + 7
   * - slice ``k`` samples its operands
     - n + 3k
   * - ``casc_out_*`` changes to the wavefront's sum
     - n + 54
   * - ``res_*`` changes to the updated entry
     - n + 58

``casc_out_*`` and ``res_*`` come straight from registers. The cascade path
of the block is 48 cycles: the block above samples this block's cascade
output at its own edge ``n' + 7`` with ``n' = n + 48``.

A slice forwards ``op_first`` and ``op_tag`` where its vector is valid, and
the received ``casc_in_first`` and ``casc_in_tag`` otherwise.
``casc_out_valid`` is high where the slice's vector or its cascade input is
valid. In a wavefront the fabric gives every valid slice the same tag and
``first``.

Weights
-------

Each slice holds two banks of D weight vectors of ten elements.
``op_bank`` and ``op_wsel`` select the vector that the whole vector is
multiplied by. Both are skewed with the rest of the operands, so every
slice of a wavefront reads the same weight set.

Preload
-------

The preload port takes one beat of two elements in every cycle in which
``pl_valid`` and ``pl_ready`` are both high. ``pl_ready`` is high whenever
the core domain is out of reset, also while the slices still wait for the
control handshake after a core reset. A load of one bank is 80 x D beats,
in this order:

* beat ``b`` goes to slice ``b / (5D)``, so slice 0 is loaded first,
* within the slice, beat ``j = b mod 5D`` writes vector ``j / 5``,
  elements ``2(j mod 5)`` (from ``pl_data[7:0]``) and ``2(j mod 5) + 1``
  (from ``pl_data[15:8]``).

A beat with ``pl_first`` set starts a load at beat 0 into ``pl_bank``. A
beat without it continues the current load, and the beat after the last
one of a load starts the next load at beat 0 into the bank given then.
Loads may follow each other with no gap and without ``pl_first``.

The load's bank is taken from its beat 0. Where a later beat of the same
load gives the other bank, ``ERROR.LOAD_BANK`` is set and the beat is still
written into the load's bank. A beat with ``pl_first`` set while a load is
incomplete sets ``ERROR.LOAD_RESTART`` and starts the new load at beat 0.

A beat taken at edge ``p`` writes its pair into slice ``k``, and operands
that slice ``k`` samples at edge ``p + 17 - k`` or later use the new pair.
Operands sampled earlier use the old one. A vector that is read while its
bank is loaded is therefore made of old and new pairs, pair by pair, as
this rule gives. A core reset does not stop beats that were already taken:
their pairs are written. The weight banks have no reset.

Reload window
~~~~~~~~~~~~~

A reload is hidden when it writes the bank that the fabric is not reading.
Let the last wavefront that reads the old contents of bank B be sampled by
slice 0 at edge ``u``, and the first wavefront that reads the new contents
at edge ``s``. A gapless load of 80 x D beats whose beat 0 is taken at edge
``p0`` is correct for both when

``u - 16 <= p0 <= s - (80 D - 44)``

which for D of 8 is ``u - 16 <= p0 <= s - 596``. The window exists when
``s - u >= 80 D - 60``, so a weight set that serves 80 x D cycles hides
its successor's load. The sustained workload in the testbench runs on
that schedule.

Accumulator
-----------

The control region samples the top slice's cascade output at every edge.
Where it is valid, the entry that its tag selects is updated as the
Arithmetic chapter says, and ``res_valid``, ``res_tag`` and ``res_data``
give the entry's new value four edges later (edge n + 58 above).
``res_valid`` is high for one cycle an update.

An entry takes an update at most every fourth cycle. A sum that arrives
one, two or three cycles after the last update that its entry took is
dropped: the entry keeps its value, no result is given for it, and
``ERROR.ACC_COLLISION`` is set. Sums to different entries never collide.
The entries are +0 after a core reset.

The cascade output of the block carries every sum, dropped or not.

APB registers
-------------

The register file is APB3 in the ``apb_pclk`` domain with no wait states.
``apb_paddr[1:0]`` is ignored. An access to an address of 0x010 or above
completes with ``apb_pslverr`` high, reads 0 and writes nothing. Writes to
``STATUS`` and ``ID`` are ignored without an error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - ``CTRL``
     - [0] ``ENABLE``
     - RW
     - 0
     - the slices take operands
   * -
     -
     - [1] ``CASC_EN``
     - RW
     - 0
     - the block adds its cascade input; when clear, ``casc_in_valid`` is
       taken as low
   * -
     -
     - [5:4] ``FORMAT``
     - RW
     - 0
     - 0 E4M3, 1 E5M2, 2 E2M1, 3 INT8
   * - 0x004
     - ``STATUS``
     - [0] ``CORE_RESET``
     - RO
     -
     - the core domain is in reset
   * -
     -
     - [1] ``LOADING``
     - RO
     -
     - a preload is incomplete
   * -
     -
     - [2] ``ENABLED``
     - RO
     -
     - the core domain's copy of ``CTRL.ENABLE``
   * -
     -
     - [7:4] ``REV``
     - RO
     - 1
     - revision of the register interface
   * - 0x008
     - ``ERROR``
     - [0] ``ACC_COLLISION``
     - W1C
     - 0
     - an accumulator update was dropped
   * -
     -
     - [1] ``LOAD_RESTART``
     - W1C
     - 0
     - ``pl_first`` arrived while a load was incomplete
   * -
     -
     - [2] ``LOAD_BANK``
     - W1C
     - 0
     - a beat gave another bank than its load
   * - 0x00C
     - ``ID``
     - [7:0] D, [15:8] 16, [31:16] 0x4D41
     - RO
     - 0x4D411008
     - block identity

Unlisted bits read 0.

``CTRL`` is held in the APB domain. A handshake that runs without pause
copies it into the core domain. The core's copy takes a written value no
later than five ``apb_pclk`` periods plus five ``clk`` periods after the
write completes. Where writes follow each other within that bound, the
copy can skip all but the last. Where the copy changes at edge c, slice
``k`` applies its ``ENABLE`` and ``FORMAT`` to the operands sampled at edge
c + 19 + 3k and later, so every wavefront is computed wholly with one
value of each.
``CASC_EN`` applies to the cascade input sampled at edge c + 26 and
later, which is the cascade input of the first wavefront whose slice 0
operands are sampled at c + 19. Every wavefront is therefore added to its
cascade input either whole or not at all, also where one write changes
``ENABLE`` and ``CASC_EN`` together. ``ENABLE`` acts on the slices'
operands only, so a block with ``ENABLE`` clear and ``CASC_EN`` set passes
its cascade input on with +0 added by every slice. A block that clears
both bits in one write drops every wavefront from c + 19 on and emits no
sum that lacks the blocks below it.

``STATUS`` and ``ERROR`` are read through synchronizers of two registers
in the ``apb_pclk`` domain. A read starts at the last edge ahead of its
completion, which is the edge that samples its setup phase where the read
has no wait states, and returns both registers as the synchronizers'
first registers sampled them two edges earlier.

The error flags are sticky in the core domain. ``LOAD_RESTART`` and
``LOAD_BANK`` are set at the edge that takes the beat, and
``ACC_COLLISION`` at edge n + 56 of the dropped sum's wavefront (n as in
Operands). An event is seen by a read that starts three ``apb_pclk``
edges after it or later. Writing 1 to a flag clears it through the same
handshake. Where ``clk`` runs more than five times as fast as
``apb_pclk``, as at both speed grades, a read that starts ten ``apb_pclk``
periods after the write sees it clear. A clear also removes an event that
comes after the write and before the clear reaches the core. Where an
event and its clear meet in the same cycle, the flag stays set.

ENABLED and REV
~~~~~~~~~~~~~~~

``REV`` is the revision of the register interface that software sees.
It is 0 without ``ENABLED`` (releases 1.0 to 1.3, where bits 7:4 read 0
as unlisted bits) and 1 with it (releases 1.4 and 2.0). ``REV`` does not
count mask sets. It changes only with the registers, so a metal revision
or a new base that leaves them as they are keeps its value. ``ID`` is the
same in every release.

``ENABLED`` shows the core domain's copy of ``CTRL.ENABLE``, the value
that the slices act on, through a synchronizer of two registers in the
``apb_pclk`` domain, and is read as ``STATUS`` is. A change of the copy is
therefore seen by every read that starts at the third ``apb_pclk`` edge
after the change or later, that is, more than two ``apb_pclk`` periods
after it. A read that starts
earlier returns the value from before the change, so ``ENABLED`` is never
seen before the core's copy changes. Where the copy changes at edge c,
slice ``k`` applies it to the operands sampled from edge c + 19 + 3k on,
so a read can show the new value before the upper slices use it.

``ENABLED`` differs from ``CTRL.ENABLE`` while a write is on its way to
the core and during a core reset. Adding the handshake's bound and the
synchronizer's gives the reads that must show the new value, with edges
counted as the section Resets counts them:

.. list-table::
   :header-rows: 1

   * - event
     - ``ENABLED`` shows the new copy in every read that starts
   * - a ``CTRL`` write completes
     - more than seven ``apb_pclk`` periods plus five ``clk`` periods
       after the write completes
   * - an APB reset, which clears ``CTRL`` and then the copy (reads 0)
     - more than seven ``apb_pclk`` periods plus five ``clk`` periods
       after edge 0 of the APB reset
   * - a core reset, which clears the copy (reads 0)
     - more than two ``apb_pclk`` periods after the third ``clk`` edge
       that samples ``rst_n`` low
   * - the end of a core reset, which restores the copy (Core reset)
     - more than two ``apb_pclk`` periods after edge 2 of the core
       reset, or for a ``CTRL`` write that completed later than one
       ``apb_pclk`` period plus two ``clk`` periods before edge r and
       up to edge 2, more than seven ``apb_pclk`` periods plus five
       ``clk`` periods after edge 2

Where ``clk`` runs more than five times as fast as ``apb_pclk``, as it
does at both speed grades, the reads that follow a write or an APB reset
are those that start at the eighth ``apb_pclk`` edge after it or later.
Reads before that bound can still return the old value.

A core reset clears the copy one ``clk`` cycle after the reset level that
``CORE_RESET`` shows rises, and the copy takes the value that the
handshake carries one cycle after that level falls. ``ENABLED`` therefore
reads 0 in every read that shows ``CORE_RESET`` set, except that the
first such read of a reset can still return 1 where its synchronizers
sampled within that cycle. For the same reason, the first read that
shows ``CORE_RESET`` clear after the reset can still return ``ENABLED``
as 0.

Resets
------

Both resets are active low and asynchronous at the pin, and are
synchronized by two registers in their own domain. ``rst_n`` must stay low
for at least 128 ``clk`` cycles, and ``apb_presetn`` for at least 4
``apb_pclk`` cycles, both with their clocks running. ``rst_n`` must be
released with ``apb_pclk`` running, after the first APB reset since
power-up.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the accumulator entries to +0, the error flags, the
load count and the core's copy of ``CTRL``. Let edge r be the first rising
edge of ``clk`` that samples ``rst_n`` low. The reset drops every wavefront
whose slice 0 operands are sampled at edge r + 11 or later. Every earlier
wavefront is computed whole and gives its sum on ``casc_out_*`` and its
result on ``res_*``.

The APB registers keep their values, and the handshake restores the
core's copy from them. The copy that the core takes at edge 2 below holds
every ``CTRL`` write that completed more than one ``apb_pclk`` period plus
two ``clk`` periods before edge r. A later ``CTRL`` write or flag clear,
made as the reset begins or during it, takes effect at edge 2 or within
five ``apb_pclk`` and five ``clk`` periods after it, and a write applies
to whole wavefronts from then on, as any other write does.

A slice in reset clears all its valid bits and takes neither operands nor
its cascade input. The block entry takes the cascade input again seven
edges after slice 0 leaves reset, for the first wavefront whose operands
slice 0 takes. The wavefronts whose operands came during the reset are
thus dropped with their cascade inputs, and no result carries the cascade
input alone.

Count edge 0 as the first rising edge of ``clk`` that samples ``rst_n``
high. With ``apb_presetn`` high and ``apb_pclk`` running for at least eight
periods before that edge:

.. list-table::
   :header-rows: 1

   * - port
     - first transfer taken
   * - preload
     - the beat sampled at edge 3 (``pl_ready`` rises just after edge 2)
   * - operands of slice k
     - those sampled at edge 21 + 3k
   * - cascade input
     - the one sampled at edge 28, with ``CASC_EN`` set

APB reset (``apb_presetn``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An APB reset sets ``CTRL`` to its reset value, which the handshake then
copies to the core: the block stops taking operands and uses E4M3. It
cancels a ``CTRL`` write or flag clear that the handshake has not yet
carried to the core. The core domain keeps running, and its error flags
and accumulator are unchanged.
Counting edge 0 as the first rising edge of ``apb_pclk`` that samples
``apb_presetn`` high, ``apb_pready`` rises just after edge 2, and the first
access phase that completes is the one sampled at edge 3. Before that,
``apb_pready`` is low and no access completes.

Slice tile ports
----------------

The tile ``merino_slice`` has the operand fields of one slice (96 bits at
D of 8), the cascade, the two control chains and scan. The chains have the
same x and layer on the north and south edges, as the cascade has.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``op_valid``, ``op_data``, ``op_scale``, ``op_wsel``, ``op_bank``, ``op_tag``, ``op_first``
     - in
     - 1, 80, 8, 3, 1, 2, 1
     - operands of this slice
   * - ``casc_in_*``, ``casc_out_*``
     - in, out
     - 36, 36
     - cascade, south and north edges
   * - ``down_in_rst``, ``down_in_enable``, ``down_in_casc_en``, ``down_in_format``
     - in
     - 1, 1, 1, 2
     - control on its way south, north edge
   * - ``down_in_wr_valid``, ``down_in_wr_hop``, ``down_in_wr_bank``, ``down_in_wr_vector``, ``down_in_wr_pair``, ``down_in_wr_data``
     - in
     - 1, 4, 1, 3, 3, 16
     - preload write on its way south, north edge
   * - ``down_out_*``
     - out
     - the same
     - south edge
   * - ``up_in_rst``, ``up_in_enable``, ``up_in_format``
     - in
     - 1, 1, 2
     - control applied by this tile, south edge
   * - ``up_out_*``
     - out
     - the same
     - the same three cycles later, north edge
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

Each tile registers the down chain once. A write whose registered hop count
is zero is written into the tile's bank at the next edge, and the tile
passes no write on. Other writes pass on with the hop count one lower. The
control region launches the write for slice ``k`` with a hop count of
``15 - k``. Below tile 0, the block registers the down chain once more and
turns it into tile 0's ``up_in``. Each tile applies its ``up_in`` values to
the operands that it samples in the same cycle, and its ``up_out`` repeats
them three cycles later. ``down_in_casc_en`` is used only below tile 0.

West edge pin order
-------------------

The pins on the west edge follow the routing column, from south to north.
This order is written here and frozen at RTL freeze. Beside each tile,
from its south edge:

#. ``op_valid``, ``op_first``, ``op_tag[0]``, ``op_tag[1]``, ``op_bank``,
   ``op_wsel[0]`` to ``op_wsel[2]``
#. ``op_scale[0]`` to ``op_scale[7]``
#. ``op_data[0]`` to ``op_data[79]``
#. ``scan_in[0]`` to ``scan_in[3]``, ``scan_out[0]`` to ``scan_out[3]``

The block's pins for slice ``k`` are its slice's bits in the same order
beside tile ``k``, with ``scan_in[4k]`` to ``scan_in[4k+3]`` and the
matching outputs. ``clk`` sits at the block's mid-height and at each
tile's mid-height, and ``scan_en`` and ``rst_n`` sit below ``clk``. Beside
the control region, from south to north: ``pl_valid``, ``pl_ready``,
``pl_first``, ``pl_bank``, ``pl_data[0]`` to ``pl_data[15]``,
``res_valid``, ``res_tag[0]``, ``res_tag[1]``, ``res_data[0]`` to
``res_data[31]``, ``apb_pclk``, ``apb_presetn``, ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to ``apb_paddr[11]``,
``apb_pwdata[0]`` to ``apb_pwdata[31]``, ``apb_prdata[0]`` to
``apb_prdata[31]``, ``apb_pready``, ``apb_pslverr``, ``scan_in[64]``,
``scan_in[65]``, ``scan_out[64]``, ``scan_out[65]``.

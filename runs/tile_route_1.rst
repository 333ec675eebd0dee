Tile through routing, first run
===============================

The tile flow was carried on from detailed placement through the clock tree,
global routing, detailed routing, an ECO stage, the final database, the GDS
and the Liberty views. The whole flow from synthesis to views took 37 s at 8
threads.

Clock tree and scan order
-------------------------

The tree is built from LVT buffers (BUFx4 to BUFx12f) with a skew bound of
30 ps, and clock wires are estimated as M5. It came out at 239 to 262 ps of
insertion at SS and 22.6 ps of skew, with 554 buffers.

Hold repair after the tree then ran into its buffer limit::

    [INFO RSZ-0046] Found 5215 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4295 hold buffers.
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 4295 buffers

Most misses were shift hops (QN to SI). The chains had been stitched by
location after global placement, so neighbours in a chain often sat on
different clock leaves, some behind different clock gates. Such a hop has
about 200 ps of clock path that is not shared, and the 5% derates on it
alone cost about 20 ps at SS.

We now stitch the chains again right after the tree is built, leaf by leaf
(``flow/tile/scan_order.tcl``). Flops of one leaf net are consecutive in a
chain, so those hops share their whole clock path. The chains keep their
quarters and their climb up the west half and down the east half. Both
orders were tried on one placement:

===============================  ================  =================
After the clock stage            stitch by place   stitch by leaf
===============================  ================  =================
hold endpoints before repair     5,215             684
hold buffers                     4,295 (limit)     805
hold WNS after repair            +6.9 ps           +12.0 ps
cell area                        4,486 um2         4,219 um2
utilization                      69%               65%
===============================  ================  =================

Routing
-------

Global routing on M2 to M5 with a quarter of each layer held back left no
overflow (135 gcell edges over the held-back capacity, all with free
tracks). Detailed routing closed with no violation in five iterations.
Decap and filler cells go in before detailed routing.

In the flow run that followed (a new placement, after the scan stitch also
removed the dead tie buffers of the scan outputs) the clock stage inserted
1,095 hold buffers.

======================  =============  ============  ==============
Figure                  Clock tree     Global route  Detailed route
======================  =============  ============  ==============
setup WNS (SS)          +66.9 ps       +54.8 ps      +65.3 ps
hold WNS (SS and FF)    +11.9 ps       +11.1 ps      +10.7 ps
cell area               4,231 um2      4,243 um2     4,243 um2
router violations                                    0
======================  =============  ============  ==============

The ECO stage found nothing to mend (setup +65.3 ps, hold +10.7 ps on the
extracted wires), and passed the database on unchanged.

Sign-off
--------

The whole sign-off run on this layout::

    FAIL  electrical   12 of 13 items passed, 91 s
            fail port_buffers: 209 ports meet logic with no buffer or pad between: llr_in_data[0], llr_in_data[100], llr_in_data[101], llr_in_data[102], llr_in_data[103] and 204 more
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mlse_tile (not signed off): 25 passed; failed: electrical, record

Every other check passed, among them slack, clocks, routing, drc, lvs, power
and ir. Its figures: setup slack +80.7 ps (func, SS), hold slack +10.4 ps
(FF) and +17.6 ps (SS), insertion 232 ps (mean at SS), clock skew 26.9 ps,
port skew 17.0 ps, IR drop 0.17%, 7.3 mW.

The west inputs fed AO21 and AND gates directly, and the east outputs were
driven by the chain flops and inverters. Global placement now puts a buffer
on every input and output port (``buffer_ports``), and the scan reorder keeps
the chains behind those buffers. The record item needs the first recorded
run. Both are taken up in the second run.

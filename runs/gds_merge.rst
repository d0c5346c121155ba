Top GDS: the partition cell drawn twice
=======================================

Run 8's whole sign-off run failed drc and lvs on the top's GDS:

::

    fail gds/cells: the GDS's jc_subcarrier cell is not drawn as the partition's GDS
    fail rule/*: 371 markers of M4.AUX.3, M4.S.1, M4.S.2 and M4.W.3 inside u_sc1 near (70-76, 75-80) um

Cause
-----

The flow's merge (``def2stream.py``) reads the partition's GDS once, after the
three standard-cell libraries, and it does not write the abstract's geometry
into the partition cell: it empties every cell but the top cell and the via
cells before reading the GDS files. The doubling comes from KLayout's reading
of a GDS into a layout that is already loaded, where a cell whose name exists
is added to, not replaced. The partition's GDS carries its own copies of the
178 library cells that it uses and of its via cells, and each landed on the
copy already read from the platform's GDS or made from the top's DEF. Counted
through the hierarchy, every layer of the partition appeared twice:

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition GDS
     - Top GDS, run 8
   * - M1 (19/0)
     - 328,717
     - 657,240
   * - M2 (20/0)
     - 308,754
     - 510,982
   * - M4 (40/0)
     - 40,042
     - 64,778
   * - all layers
     - 5,163,296
     - 9,605,768

Exact copies leave the drawn geometry unchanged, which is why the first routed
top passed. The markers come from one via cell, ``VIA_VIA45_1_2_58_58``, that
pdngen made at both levels under one name but with different metal. pdngen
names a via by its cut array and pitch, and once the top's M5 straps were
widened the top's via of that name took a 0.12 x 0.096 um M4 enclosure against
the partition's 0.104 x 0.024 um. Every such via inside the partition then
carried both, and the first marker lies on one of them.

Fix
---

The flow's merge now leaves the partition cell empty (``GDS_ALLOW_EMPTY``
names it, ``ADDITIONAL_GDS`` is empty), and ``flow/scripts/top/gds_partition.py``
fills it after the merge. The script stops if the partition cell is not empty
or if a library cell differs between the two files, renames a top via whose
name clashes with the partition's but whose metal differs, reads the
partition's GDS so that only the empty cell and cells not yet present are
filled, and checks that every cell of the partition's tree then equals the
partition's GDS. ``tests/run_gds_partition_case.sh`` shows it refusing a filled
partition cell and a library cell that differs.

On run 8's layout, merged again with the fix, the partition's tree matched
the partition's GDS on all 32 layers (5,163,296 shapes), the top's own cells
were unchanged except that 1,408 instances now name the renamed via, and
``signoff run --only lvs`` passed (gds/cells: 0 cells differ). drc was not run
on that trial. The figures of the new top are in the top's sign-off record.

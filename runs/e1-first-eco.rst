E1 ECO on E0's routed kernel and top
====================================

Runs e1-1 to e1-6. E1's three changes were planned on E0's routed netlists
(``flow/eco_plan.py --stepping e1``), wired onto spare cells and routed
incrementally (``flow/eco.tcl``). The slice is E0's folder.

Kernel
------

The first plan held: ``LATE_RELEASE`` and its drain copy take 2 spare flops
and 27 gates. The planner found B1's drain compare (5 and 8) by its function
and kept its gates on a net of their own, found the ``CFG`` write decode
among E0's nets, and took the mapping with the fewest gates over the
products written from E0's decodes or from register literals (31, 28 and 27
gates were seen). 58 nets were touched, the router left no marker, and the
router's timing read +35.3 ps setup and +9.6 ps hold. The kernel's abstract
and its clock latency (135.2 ps) came out as E0's, byte for byte.

Top
---

``ID`` took 4 gates from the decode that E0's port already had. ``SAT`` took
five attempts, each judged on the router's timing of the routed ECO:

.. list-table::
   :header-rows: 1

   * - Run
     - Plan
     - Gates, flops
     - Worst setup at SS
     - Cause
   * - e1-1
     - one east register by the slice sum, all taps mapped by the mapper, two
       repeaters to the sticky flop
     - 28, 2
     - -117.1 ps at the east register
     - the Q sum's select (arrival 910 ps) reached the register through an
       AO22 100 um away (141 ps) and a NAND (91 ps); the spine crossing kept
       +20.3 ps with slews of 211 to 281 ps on 63 um segments
   * - e1-2
     - a register by each of the slice sum's adders (Q at x = 267 um, I at
       139 um), as the RTL now has
     - 33, 3 by the mapper
     - not routed
     - over 30 gates; the taps are hand-mapped from here on, each netlist
       checked against its expressions over every input value
   * - e1-3
     - the same, hand-mapped, gates placed by their inputs
     - 28, 3
     - -218.4 ps (Q register), -15.6 ps (I register)
     - the gates on the selects went to the centroid of their inputs, which
       the valids at x = 113 um pulled 50 to 100 um west of the adders
   * - e1-4
     - the gates on the selects placed by their registers
     - 28, 3
     - -108.2 ps at the Q register
     - the z stage's taps took their valids from registers at the west end
       (x = 36 to 46 um), and one x1 NAND drove 27.8 fF (slew 444 ps)
   * - e1-5
     - the z stage's valids from the gate enables at the east end, with the
       core reset (the RTL qualifies these taps with it too); the slice sum's
       valid carried east in two hops
     - 28, 3
     - -5.7 ps at the Q register
     - the OR before the register was an AO22 in the next set (101.9 ps)
   * - e1-6
     - that OR as a NOR and an inverter in the register's own set
     - 29, 3
     - +51.0 ps
     -

The E1 RTL follows the layout's structure: the Q sum's and the z stage's
taps are registered first, then with the I sum's, and the sticky flop sits
by the register crossing. Every netlist was proved equal to that RTL. The
hold at FF stayed at the router's +5.1 ps.

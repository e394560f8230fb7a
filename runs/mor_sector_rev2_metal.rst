Release 1.1 in metal on the release 2.0 spares (what-if)
========================================================

This run checks the spare plan of release 2.0 on the change that could not
be made in metal on release 1.0. The release 1.1 stage at the registers
(``flow/mor_sector_eco2/*_slots*``, ``make rev2-metal``) was run on the
partition after the release 2.0 spare step and before rule 7
(``build/mor_sector_rev2/spares/final``), in the working build at commit
34e4521 with four threads. It is not released: release 2.0 carries rule 7 in
its base layers.

Choice and wiring
-----------------

The stage builds each slot's ``survive & (p0 | p1 | p2 | p3)`` from four
spare gates and moves the survivor register's functional loads to the new
result net. It judges every new or changed net by its estimated load
against its driver's limit at ss, the register nets by the register's own
limit (0.95 of 50.5 fF for ``sdfxtp_1``) less their present extracted load::

    assign_slots.py: 848 free spare gates in 120 clusters, 108 of them the revision's
    assign_slots.py: each gate from the 4 nearest free spares of its kind that can serve it
    assign_slots.py: search stopped after 200000 steps, the best choice found is kept; no choice can take less than 3118 um
    assign_slots.py: eight slots on 32 spares, 3613 um of added wire

The search is bounded: each gate is taken from the four nearest free spares
of its kind, and the search across slots stops after 200,000 steps. The
same stage on the rank ECO's database, where every free spare is tried and
the search ends, serves at most three slots (0, 1 and 7), as in run
``mor_sector_eco2``. The 85 nets whose pins changed (40 register nets, 33
new nets, 12 tie nets) were routed again incrementally with no violation
and no antenna violation.

A first routed try counted every new pin at 2.4 fF and every new net at
1.25 times its half-perimeter. It broke the transition limit on two pins of
``slot6_near_zero`` (0.885 ns by the flow's extraction, 44.5 fF against the
35.5 fF estimated), because the ``_2`` cells' inputs are about 4.6 fF and the
net was routed 1.41 times its half-perimeter. The stage now counts each pin
at its own capacitance and takes new nets as 0.22 fF per um over 1.4 times
the half-perimeter.

Sign-off checks
---------------

``signoff run signoff/mor_sector_rev2_metal.toml --only frozen,electrical,equiv``
with its own output folder, against the step 1 database::

    PASS  frozen       7 of 7 items passed
            ports, pins, pin_order, outline, clock_tree, placement, base_layers: 0 changes
    PASS  equiv        5 of 5 items passed
            registers: 2275 of 2275 registers' next states proved equal to the synthesised netlist
    PASS  electrical   13 of 13 items passed
            slew/func/ss_100C_1v60: 0 pins over; worst eco13383/B1 0.6977 ns (at most 0.75)
    SIGNOFF PARTIAL

No cell was added, removed, resized or moved, and the router reshaped 442
nets. The layer-by-layer comparison of its GDS with the step 1 GDS
(``make mask-list``) lists only metal::

    changed: 67/44 mcon.drawing (metal), 68/20 met1.drawing (metal), 68/44 via.drawing (metal),
      69/20 met2.drawing (metal), 69/44 via2.drawing (metal), 70/20 met3.drawing (metal),
      70/44 via3.drawing (metal), 71/20 met4.drawing (metal); base layers changed: no

.. list-table:: Timing by the flow's extraction
   :header-rows: 1

   * - Figure
     - Step 1 start
     - First try
     - What-if
   * - Pins over 0.75 ns at ss
     - 0
     - 2
     - 0
   * - Worst changed net at ss (ns)
     - no change
     - 0.885
     - 0.660 (``c6_pattern[19]``, 44.6 fF)
   * - Setup at ss (ns)
     - +0.231
     - +0.207
     - +0.229
   * - Hold at ff (ns)
     - +0.074
     - +0.071
     - +0.072

The reach rule against the routed wires
---------------------------------------

The 32 ``c6_pattern`` register nets each took one new pin. For each, the
rule's estimate of the added load (the new pin's 4.46 fF and 0.25 fF per um
of half-perimeter from the register's centre to the new gate's) was set
against the increase of the net's load between the two extracted
databases. The estimate was at most 0.8 fF low (``c6_pattern[7]``, 29.9 fF
estimated, 30.7 fF extracted) and 5.8 fF high on average, and every
net stayed at least 3.8 fF under the rule's limit of 48.0 fF
(``c6_pattern[19]`` took 44.1 fF). The check was first made by a scratch
script on these two databases; ``make rev2-metal-taps`` now makes it as a
project check over all 40 tapped register nets, with the same result
(run ``spare_survey``).

Not run
-------

The other sign-off checks (routing, antennas, DRC, LVS, slack), views and
the top were not run on the what-if. A first comparison of the stage's own
register-net estimate read up to 4.4 fF low on short branches
(``c6_pattern[10]``, 13.1 fF estimated against 17.3 fF extracted); the
reach rule's comparison above, made later on the same databases, found that
rule's estimate at most 0.8 fF low. The two comparisons were not
reconciled: on the flow's extraction ``c6_pattern[10]`` went from 7.0 fF
to 14.4 fF, and the source of the 17.3 fF is not known (run
``spare_survey``). The spares' ``buf_4`` relays, which the stage may
use, were not needed here and so were never routed.

Repeated in a clean clone
-------------------------

After run ``release_2``, ``make rev2-metal rev2-metal-timing
rev2-metal-signoff`` ran in its clone with 8 threads, with the rule that
builds the start's SPEF through the step 1 timing reports (make stopped
without it, since only those reports write that file). The stage again
served all eight slots on 32 spares; frozen (base layers included),
electrical and equivalence passed, and the flow's extraction gave +0.229 ns
setup at ss and +0.072 ns hold at ff, as above.

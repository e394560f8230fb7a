Hand-off reports before and after the ECO
=========================================

``make handoff`` collects both levels' views and reports in
``build/handoff/frozen`` and ``build/handoff/eco``. The excerpts below are
from those reports in the release run (``release_1``). Timing is the
flow's own, on wires extracted with the kit's rules for each corner, with
the functional and the shift constraints. The drop is sign-off's static
analysis on the workload. Figures through an SRAM rest on its typical-only
model and are estimates.

Worst setup and hold slack (ns)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``mor_sector`` frozen
     - ``mor_sector`` ECO
     - ``mor_top`` frozen
     - ``mor_top`` ECO
   * - func, ss, setup / hold
     - +0.801 / +0.342
     - +0.253 / +0.331
     - +1.050 / +0.405
     - +1.050 / +0.359
   * - func, tt, setup / hold
     - +4.071 / +0.175
     - +4.066 / +0.165
     - +4.247 / +0.205
     - +4.247 / +0.188
   * - func, ff, setup / hold
     - +4.447 / +0.078
     - +4.442 / +0.074
     - +4.660 / +0.078
     - +4.660 / +0.078
   * - shift, ss, setup / hold
     - +28.326 / +0.342
     - +27.778 / +0.331
     - +1.346 / +0.405
     - +1.346 / +0.359
   * - shift, tt, setup / hold
     - +31.596 / +0.175
     - +31.591 / +0.165
     - +6.327 / +0.205
     - +6.327 / +0.188
   * - shift, ff, setup / hold
     - +31.972 / +0.078
     - +31.967 / +0.074
     - +8.357 / +0.078
     - +8.357 / +0.078

The top's shift slack at ss is small against the 40 ns scan clock because
the shift constraints keep the functional port budgets on the links and
results. The top's own paths are the same before and after the ECO. Its
hold at ss moved with the partitions' new views, whose registers are
clocked 0.033 ns later.

Static IR drop on VDD
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Frozen
     - ECO
   * - ``mor_sector``, worst
     - 0.148 mV (0.008%)
     - 0.152 mV (0.008%)
   * - ``mor_top``, worst
     - 4.32 mV (0.24%)
     - 4.35 mV (0.24%)
   * - ``mor_top``, average
     - 1.55 mV
     - 1.57 mV

Sign-off gives 0.244% (frozen) and 0.247% (ECO) for the top's worse rail,
against its 2% share. The ECO's partition draws 4.61 mW on the workload
against 4.25 mW, so the top's drop grows by 0.03 mV.

Release 2.0 beside the rank ECO
-------------------------------

``make handoff`` also collects release 2.0 in ``build/handoff/rev2``. The
excerpts below come from the working build at commit 8581645 (runs
``mor_rev2``, ``mor_sector_rev2_signoff_1`` and ``mor_top_rev2_signoff_1``),
with the rank ECO's reports of the same build beside them.

.. list-table:: Worst setup and hold slack by the flow's extraction (ns)
   :header-rows: 1

   * - Mode, corner
     - ``mor_sector`` ECO
     - ``mor_sector`` 2.0
     - ``mor_top`` ECO
     - ``mor_top`` 2.0
   * - func, ss, setup / hold
     - +0.253 / +0.331
     - +0.255 / +0.325
     - +1.050 / +0.359
     - +1.049 / +0.332
   * - func, tt, setup / hold
     - +4.066 / +0.165
     - +4.064 / +0.163
     - +4.247 / +0.188
     - +4.246 / +0.173
   * - func, ff, setup / hold
     - +4.442 / +0.074
     - +4.442 / +0.073
     - +4.660 / +0.078
     - +4.660 / +0.078
   * - shift, ss, setup / hold
     - +27.778 / +0.331
     - +27.780 / +0.325
     - +1.346 / +0.359
     - +1.349 / +0.332
   * - shift, tt, setup / hold
     - +31.591 / +0.165
     - +31.589 / +0.163
     - +6.327 / +0.188
     - +6.331 / +0.173
   * - shift, ff, setup / hold
     - +31.967 / +0.074
     - +31.967 / +0.073
     - +8.357 / +0.078
     - +8.356 / +0.078

The top's static drop on VDD is 4.36 mV (0.24%) against 4.35 mV, and its
total power on the workload 81.3 mW against 80.9 mW, since the release 2.0
partition draws 4.67 mW against 4.61 mW. The partition's drop stays
0.152 mV (0.008%).

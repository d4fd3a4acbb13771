Power of the routed router in three workloads
=============================================

``make check-power-workloads`` times the power of the routed top and its four
partitions (layouts of runs T14 and P14) over a
measurement window of each workload.
The figures are estimates:

* corner: typical (``sg13g2_stdcell_typ_1p20V_25C``), the specification's
  corner for the power limits;
* SRAM model: the macro's typical Liberty (``RM_IHPSG13_2P_256x32_c2_bm_bist``
  at 1.20 V and 25 C), which is the only view that gives its power;
* activity: a VCD of every net of both final netlists, from the testbench run
  on those netlists with the cells' functional models and no delays, over the
  window that the bench reports (``+test=workload +seed=1``, ``+test=two_ports
  +seed=2``, ``+test=idle +seed=3``);
* wires: the SPEF of each level's final layout at nominal capacitance.

.. list-table::
   :header-rows: 1

   * - workload
     - window (ns)
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - standard cells (mW)
     - SRAMs (mW)
     - cells against full load
     - limit
   * - full load (``workload``)
     - 17,295 to 47,367
     - 56.958
     - 70.629
     - 0.033
     - 127.618
     - 129.052
     - 100.0%
     -
   * - two ports busy (``two_ports``)
     - 17,295 to 47,367
     - 16.849
     - 19.147
     - 0.033
     - 36.029
     - 32.264
     - 28.2%
     - 40%
   * - idle (``idle``)
     - 15,040 to 44,691
     - 3.032
     - 2.086
     - 0.033
     - 5.150
     - 0.003
     - 4.0%
     - 15%

Every pin of the netlists took its activity from the dump. On the layouts of
T13 and P13 (release run R3) the same check gave 128.9, 36.8 and 5.2 mW (28.5% and
4.0%), on those of T8 and P9 131.7, 37.9 and 5.3 mW (28.7% and 4.1%), and on
those of T7 134.4, 38.9 and 6.4 mW (29.0% and 4.8%). Which of the changes
between T7 and T13 (the clock gates of the register file and the AXI4-Lite
slave, the lower aim of the routed repair) lowered the idle figure was not
measured apart.

Not checked: power at the slow or fast corner, glitch power (the simulation
has no delays), and the SRAMs' power beyond their typical Liberty. The
sign-off IR run spreads the bench's average power over its whole run, which
includes loading and draining, so its current is below that of the full-load
window.

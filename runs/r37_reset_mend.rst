Reset mend, bank rebuilt, and lookups against MBIST
===================================================

Cause and fix
-------------

A main reset of the minimum length took a request and lost it. With ``rst_n``
low for exactly 2 cycles, the reset synchronizer asserted the main domain's
reset only after the pin had risen again, so the ingress's ready register
still read 1 in the cycle after the release. ``req_ready`` was that register
ANDed with the pin, and a request offered then was taken at the edge that
cleared the main domain, and never answered. ``req_ready`` is now also ANDed
with the synchronized main reset, which holds it low until the ready register
has cleared. A reset held 3 cycles or more was not affected.

A short APB reset let the first read return the registers as they were before
it. The APB registers cleared only on the synchronized reset, which first acts
at the third rising edge after ``presetn`` falls, and a read returns the value
at the end of its setup phase, so a read right after a reset of 1 or 2 cycles
saw no reset. The registers now also clear at every ``pclk`` edge that samples
the pin low, ahead of any write. The synchronized reset still clears them, and
a write still wins over that, so the first transfer after the release keeps
its documented behaviour with no wait state and no minimum length for
``presetn``. The slice's sign-off configuration lists the pin's path into
these registers as a crossing of its own, with its reason.

The other ready and response outputs follow their resets without that lag.
``apb_pready`` is gated by the pin alone, which the APB registers now follow,
STATUS bits 0 and 3 and ``rsp_valid`` keep their documented delays, the TAP's
clear is asynchronous, and the link has no reset.

Tests
-----

``+test=reset_main`` now drives ``rst_n`` low for exactly 2 cycles on an idle
slice with a READ_SHARED offered from the second, and ``+test=reset_apb``
reads INJECT (written 0x0000_045D) right after ``presetn`` pulses of 1 and 2
``pclk`` cycles. A git worktree of the commit before the mend, with the new
testbench, failed both, and the mended RTL passes every run at both levels:

.. code-block:: text

   fail run/test=reset_main: ERROR cycle 2085: shortest main reset: req_ready 1 in cycle c+2, in which rst_n rises
   fail run/test=reset_apb: ERROR cycle 905: read of INJECT after presetn held 1 pclk cycles: completed 1 pslverr 0 data 0000045d, expected 1, 0 and 0
   PASS  bench        17 of 17 items passed (llc_slice), 15 of 15 (tag_bank)

The slice's function run (``--only lock,design,bench,mutants,coverage -j 4``)
read 99.4% of lines (900 of 905) and 99.5% of branches (423 of 425), and
caught 29 of 30 mutants and 16 of 20 control mutants. The bank's read 27 of 30
and 17 of 20, with the same survivors as before. No mutant was drawn in the
changed lines.

Bank rebuilt
------------

The machine came up with an empty build folder, so ``make THREADS=10
bank-views`` rebuilt the bank from synthesis. Its RTL and flow did not change.
Every stage read the figures of R32 and R33, so the bank is the one that those
runs signed off. Synthesis to global route took 28 minutes, the detailed route
28 and the three repair rounds with the final stage and views 72.

.. code-block:: text

   5_cts                   SS      0.2       0.0     25.5     0.0
   6_3_eco_round1          SS   -188.9   -6871.4     25.4     0.0
   6_3_eco_round2          SS      3.7       0.0     25.2     0.0
   6_3_eco_round2          FF     86.3       0.0      2.3     0.0
   6_final                 SS      7.4       0.0     25.2     0.0
   6_final                 FF     64.7       0.0      6.8     0.0

Lookups against MBIST
---------------------

The ``workload`` run now sends its second phase to bank 0, the bank that the
bank's configuration measures, and prints two windows in which the load is at
full rate throughout, which it checks take by take: ``distinct`` (1,400 takes
in 1,399 cycles to the eight banks in turn, so bank 0 takes one lookup every 8
cycles) and ``same_bank`` (698 takes in 1,394 cycles, bank 0 at its own full
rate of one every 2 cycles). Both configurations take the workload from
variables, so that ``-D`` measures one window against another with the same
configuration.

.. code-block:: sh

   signoff run signoff/tag_bank.toml --only power,ir -j 2 \
     -D power_run=test=workload -D power_from=same_bank_start_ns -D power_to=same_bank_end_ns

The bank on its final database, with the macros charged as their typical-only
Liberty states, so the figures are estimates:

.. list-table::
   :header-rows: 1

   * - Workload
     - Window (ns)
     - Power (mW)
     - Macros (mW)
     - Drop VDD
     - Drop VSS
   * - Lookups, one every 2 cycles
     - 1563.8 to 2832.4
     - 59.06
     - 47.73
     - 0.215%
     - 0.170%
   * - Lookups, one every 8 cycles
     - 288.0 to 1561.1
     - 57.74
     - not run
     - not run
     - not run
   * - MBIST on every macro
     - 5573.7 to 10324.1
     - 59.73
     - 47.89
     - 0.215%
     - 0.170%

MBIST stays the heavier workload at the bank, by 1.1%, so the bank's
configuration keeps it. The drop is 0.215% on VDD and 0.170% on VSS against
the bank's 0.4%. The macros draw four fifths of the bank's power, and their
Liberty gives them nearly the same figure in both workloads, which is why the
two windows lie so close. The slice charges each bank with its own run's
power. In the slice's lookup window each bank takes one lookup every 8
cycles, at 57.74 mW, 2.0 mW under MBIST, so the slice's own cells would have
to draw 16 mW more under lookups than under MBIST for lookups to be heavier.

Bank sign-off
-------------

``signoff run signoff/tag_bank.toml -j 4 --record`` on the rebuilt bank, with
the mended top RTL around it in the bench, took 35 minutes:

.. code-block:: text

   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        72 of 72 items passed
   SIGNOFF PASS tag_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup reads +7.4 ps at SS and hold +6.8 ps at FF, power 59.73 mW, the same
figures as R33.

Slice
-----

``make THREADS=10 signoff`` then built the slice on the mended RTL and the
rebuilt bank's views, from synthesis (12,550 cells, against 12,523 in R36).
Floorplan to global route took 29 minutes, the detailed route 49 minutes to
no violation, and the repair stage's route 37 minutes, also to none, where
R33's had stopped at 151.

.. code-block:: text

   4_3_cts                 SS    -38.4    -695.3     25.7     0.0
   5_1_global_route        SS    -98.7   -1135.1     27.2     0.0
   5_1_global_route        FF     70.1       0.0      9.1     0.0
   5_3_eco_before          SS    -69.5   -1059.5      3.8     0.0
   5_3_eco_before          FF    182.0       0.0     -9.2   -64.9
   5_3_eco                 SS    -18.1     -34.5     10.5     0.0
   5_3_eco                 FF    182.3       0.0      3.6     0.0
   5_4_finish_1_repaired   SS     20.2       0.0     18.0     0.0
   5_4_finish_1_repaired   FF    183.0       0.0     15.0     0.0

After its repair stage the slice reads -18.1 ps at SS on its extraction,
against -66.5 ps in R33. The finish stage's first round put 324 buffers on
175 nets over the slew limit, which the stage sets on the banks' pins too,
added 493 cells in all and routed 1,249 nets again. Its repair estimated +20.2 ps, and the routed and extracted round
read -21.9 ps, so the estimate was 42 ps optimistic on this slice, where R36's
first round had read -1.2 ps.

.. code-block:: text

   5_4_finish_1            SS    -21.9     -56.4      9.0     0.0
   5_4_finish_1            FF    184.8       0.0      9.6     0.0
   5_4_finish_repaired     SS     10.7       0.0     20.6     0.0

The second round moved the slice's late port-register branch, resized 16
cells and estimated +10.7 ps, and its route of 90 nets was still running when
the run was stopped, so this record has no routed figure of it. With round 1's
optimism, the second round may not close setup. Read its paths before the
stage gets more rounds or margin.

What failed or went unchecked
-----------------------------

* The slice of the mended RTL has no final database yet, so it has not been
  signed off, and its flat timing, scan checks and shift, targets and
  ``make mbist-netlist`` have not run. R36's SIGNOFF PASS is of the RTL
  before the mend. ``make THREADS=10 signoff`` picks the build up at the
  stage it reached, where the build folder survives.
* The slice's power on the ``distinct`` window against MBIST has not run,
  since it needs the final slice. Its configuration keeps MBIST.
* The new crossing entry for ``presetn`` into the APB registers has been read
  by ``signoff validate`` only. The crossing check runs on the final netlist.
* ``reset_apb`` checks the pin's clear on INJECT's bank and mask with nothing
  pending, not on the snapshot request or INJECT's arm.
* The bank's scan check and shift on the final databases did not run again,
  since the bank is the one that R33 checked.

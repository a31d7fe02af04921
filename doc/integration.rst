=============================
Duduk-LLC integration guide
=============================

This guide is for you if you place the slice ``llc_slice`` on the chip. The
slice is a hard block of eight tag banks (``tag_bank``) in two rows of four
around an east-west spine, with its own power grid up to M9 and its own clock
trees. You give it three clocks, three resets, a supply through the bumps
above it, and the neighbours on each edge that its ports expect. The ports
and their protocols are specified in the Duduk-LLC interface specification,
and the floorplan is derived in the Duduk-LLC specification, sections
Floorplan and clocking and Sizes and margins.

Figures in the generated tables come from the databases through
``scripts/write_integration_tables.tcl`` (``make doc-tables``), and each table
names the run that built them.

.. note::

   The generated tables come from the final databases of the bank of run R16
   (160.38 x 141.75 um) and the slice of run R18 (690 x 370.35 um), on the
   frozen RTL.

Outline and placement
=====================

The slice is a rectangle with its banks in two rows of four. The lower row is
mirrored about the x axis so that every bank's pins face the spine. The
strips outside the bank rows hold the top's own logic: a south strip with the
APB registers, TAP, MBIST controller and clock root, a spine with the request
path, the link stages and the result path, and a north strip with the result
port buffers.

.. include:: generated/integration_outline.rst

Place the slice so that its bump grid lines up with the chip's (see Power),
with the mesh stop to its west, the data-array block to its north and the
next slice of the mesh link to its east.

Pins
====

Every signal pin lies on the slice's edge. The mesh stop and the link's
entry are on the west edge, the link's exit on the east edge, the data-array
block on the north edge, and APB, JTAG, scan, clock and reset on the south
edge, with ``clk`` at its middle.

.. include:: generated/integration_pins.rst

The bank's pins all lie on its own south edge, which faces the spine. You do
not reach them from the chip. They are listed because the bank's abstract is
part of the hand-off.

Clocks and port budgets
=======================

The slice is timed in four modes, each with its own constraints in
``constraints/llc_slice.MODE.sdc``. The hand-off writes each mode out as a
file that stands alone (see Views delivered).

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func, capture, mbist
     - shift
     - Relation
   * - main
     - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - asynchronous to the others, except to ``pclk`` in shift
   * - APB
     - ``pclk``
     - 5 ns (200 MHz)
     - 10 ns
     - asynchronous to the others, except to ``clk`` in shift
   * - JTAG
     - ``tck``
     - 20 ns (50 MHz)
     - 20 ns
     - asynchronous to the others

In shift, drive ``clk`` and ``pclk`` from one source with the same waveform,
because the chains pass between them. ``scan_en`` and ``scan_mode`` are 0 in
func and mbist, 1 and 1 in shift, and 0 and 1 in capture. Every clock has 27 ps
of setup and 8 ps of hold uncertainty, and every delay a 5% derate each way
(10% on the SRAM macros, whose kit view is typical only).

Each port's budget is the time that the slice leaves to the logic outside it,
counted from the mean clock arrival at the slice's registers. In the written
constraints that arrival is the clock pin of the register nearest the mean
(``-reference_pin``). Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output loads 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - func, capture, mbist
     - shift
   * - mesh stop
     - ``req_*``
     - ``clk``
     - 364 ps in and out
     - 3,000 ps
   * - mesh link
     - ``link_in_*``, ``link_out_*``
     - ``clk``
     - 318 ps at each edge
     - 3,000 ps
   * - data-array block
     - ``rsp_*``
     - ``clk``
     - 455 ps in and out
     - 3,000 ps
   * - APB
     - ``apb_*``
     - ``pclk``
     - 2,500 ps
     - 3,000 ps
   * - JTAG
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 10 ns; ``tdo`` counts to the falling edge
     - 10 ns
   * - scan
     - ``scan_in``, ``scan_out``
     - ``clk`` or ``pclk``
     - ``scan_in`` 30% of the period; ``scan_out`` untimed, since only the
       tester reads it, while it shifts
     - 3,000 ps; ``scan_out`` counts to the falling edge of ``clk``
   * - resets
     - ``rst_n``, ``presetn``, ``trst_n``
     - none
     - at most one period of ``clk`` and ``pclk``, and 10 ns
     - 10 ns each

Each ``scan_in`` is timed against the clock of the first register of its
chain, ``clk`` or ``pclk``. The crossings between ``clk`` and ``pclk`` and
between ``clk`` and ``tck`` inside the slice are bounded at 909 ps and have no
hold check, so you need no constraint for them outside.

Resets
======

Each clock has its own active-low reset, and a reset of one domain leaves the
other two running. The interface specification, section Resets, gives the
full behaviour. What matters at the chip:

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Synchronized in the slice
     - Assert
     - After release
   * - ``rst_n``
     - ``clk``: the request and result paths, the banks, training, MBIST
       controller and counters
     - two flops on ``clk``; bypassed while ``scan_mode`` is 1
     - at any time, for at least 2 ``clk`` cycles; ``req_ready`` falls at
       once, every other output after 3 edges
     - every bank clears its arrays, and ``req_ready`` rises 262 or 263
       cycles after release
   * - ``presetn``
     - ``pclk``: the APB registers
     - two flops on ``pclk``, bypassed while ``scan_mode`` is 1, and the pin
       clears the APB registers as well
     - at any time; ``apb_pready`` falls at once
     - the first transfer whose setup phase is sampled with ``presetn`` high
       completes without a wait state
   * - ``trst_n``
     - ``tck``: TAP controller, instruction and MBIST start bit
     - no; clears them asynchronously
     - at any time, also with ``tck`` parked
     - the TAP follows ``tms`` from the next rising edge of ``tck``

The mesh link's two register stages have no reset and keep passing flits with
their two-cycle latency through every reset, so the link never needs the
slice's reset to be released. Release the resets synchronously to their own
clock where you can. The slice tolerates an asynchronous release, since the
two resets that drive registers pass through synchronizers, the registers that
``presetn`` also clears hold 0 on both sides of its release, and the TAP's
clear is asynchronous by design.

Power
=====

The slice takes VDD and VSS from bumps directly above it, on one 50 um grid
that starts at (20, 24.8) um from the slice's south-west corner, with VDD and
VSS alternating in a checkerboard of 14 columns and 7 rows. The sites are at x = 20 + 50i and
y = 24.8 + 50j, VDD where i + j is even. The chip's bump grid must line up
with it. Each bump feeds its rail's M9 strap over its footprint. M8 and M9
take the supply across the slice, M6 and M7 straps reach the banks' M5 supply
pins and the top's own M5 straps, and M1 and M2 rails run along the rows.

.. include:: generated/integration_power.rst

The static IR drop is limited to 3% per rail at 1.25 times the heavier of the
two workloads (full-rate lookups, or MBIST on every macro), which is 2.4% at
the workload itself. The drops of the two levels add, so the 2.4% is shared as
0.4% (2.5 mV at 0.63 V) inside the bank and 2.0% (12.6 mV) in the top, from
the bumps to the banks' supply pins. The analysis takes each bump as an ideal
source, so any drop in the package and the bumps comes on top of these. The
grid is sized for an estimated 292 mW, 184 mW of macros at the specification's
charges (4.0, 2.5 and 2.0 mW per 256x128, 256x64 and 128x64 macro) and 108 mW
of cells at 0.5 uW each, which draws 463 mA per rail at 0.63 V.

Routing layers and blockages
============================

The banks route on M1 to M5 and have their pins and supply pins on M5. The top
routes on M1 to M7, crosses the banks on M6 and M7, and has its pins on M6 on
the west and east edges and on M7 on the north and south edges. M8 and M9
carry only the supply, over the whole slice. Keep the chip's own wires off
the slice's area: the slice uses M1 to M7 for its signals, and its straps take
about two thirds of M8 and M9.

.. include:: generated/integration_blockages.rst

The placement blockages keep the top's cells out of the banks and out of the
channels between them, where only repair buffers may go.

Views delivered
===============

``make handoff`` gathers the views from the final databases into
``build/handoff/tag_bank`` and ``build/handoff/llc_slice``, with a
``manifest.sha256`` in each that lists every file with its sha256
(``sha256sum -c manifest.sha256`` checks them). Before it copies a chain
description it checks the routed database against it, and it reads each mode's
written constraints back with the delivered views alone and compares the
worst slacks with those of the project's constraints.

.. include:: generated/integration_views.rst

The corners are those of the kit's Liberty: SS, TT and FF. The kit has one set
of extraction rules, so the SPEF of the three corners carry the same
parasitics under their own names. The constraints are written for SS, and
their reference pins hold at every corner. Each written SDC names only the
slice's or the bank's own ports, pins and library cells.

What each view rests on:

* The bank's timing models are written from its routed database and
  extracted parasitics, one corner a session, from
  ``constraints/tag_bank.abstract.sdc``, which sets no driving cell. Every arc
  through an SRAM rests on the kit's typical-only macro view, derated by 10%,
  so all macro timing in the models, and the slice's timing that uses them,
  is an estimate.
* The GDS of both levels leaves the kit's SRAM cells empty, because the kit
  has no layout for them. Merge the SRAM layouts of the chip's memory
  compiler before DRC and LVS at the chip.
* The slice's constraints pick their reference pins with the bank as its
  timing model. The slice has no abstract or timing model of its own in the
  hand-off yet. Place it from its GDS or from an abstract that you write from
  the final database.
* Neither level is signed off. The bank misses setup at SS by 190.5 ps, and
  the slice misses setup at SS by 129.6 ps and hold at FF by 18.9 ps on its
  final database (runs R16 and R18); every miss stands in
  ``signoff/pending``.

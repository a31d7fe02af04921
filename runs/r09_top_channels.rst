Slice channels and the egress restructure
=========================================

Channels
--------

The floorplan check measured the plain channels between the banks at
12.04 um against the specification's 12 um. The banks were placed at a
12.0 um gap, which is 222.2 sites, and ``place_macro`` moved each bank onto
the site grid, so the gaps came out one site wider. The floorplan now sets the
channel to 222 sites (11.988 um) and rounds the east and west strips to whole
sites, so the banks land where the script puts them (commit b78f988).

.. code-block:: text

   PASS  channels: 2 rows of banks, widest channel 11.99 um, limit 12 um

Placed timing
-------------

R07's worst paths started at ports with wide fan-out. In the egress,
``rsp_ready`` passed through the take, load and bypass decisions into the
write enables of all eight FIFO entries and the output register. The RTL now
writes every result into the FIFO at a write pointer that moves only with the
merged valid, and ``rsp_ready`` only moves the read pointer and selects the
output register's next value. A result that goes straight to the output
register moves both pointers in one cycle, so capacity, credits and order are
unchanged. The ingress's spare entry captures the port whenever it is empty,
the request bus copies the head every cycle without an enable, and the
training arbiter picks its queue by a mask of the queues after the last one
served.

R09 first reported -31.2 ps for this floorplan as if the RTL were unchanged.
That run had in fact synthesized a first, uncommitted version of the
restructure from the working tree. A baseline run of the RTL before the
restructure on the new floorplan gives -101.3 ps, so the gain is the RTL's.
The table gives each unit's worst slack at SS from single placements
(``make top-place``, four threads). Runs of unchanged logic differ by up to
about 20 ps, so small differences are noise.

.. list-table::
   :header-rows: 1

   * - Unit
     - R07
     - Before the restructure
     - First version
     - Committed (69c6fa6)
   * - egress
     - -91.3
     - -101.3
     - -28.9
     - +0.9
   * - ingress
     - -29.2
     - -72.9
     - +67.2
     - +24.2
   * - request bus
     - -34.1
     - +86.2
     - +66.9
     - +96.5
   * - training
     - -13.4
     - -26.8
     - +85.4
     - +59.4
   * - in-flight queue
     - +156.5
     - +120.9
     - +140.9
     - +91.8
   * - link
     - -36.3
     - -57.3
     - -31.2
     - -15.4
   * - WNS / TNS (ps)
     - -91.3 / -145,069
     - -101.3 / -171,736
     - -31.2 / -12,028
     - -15.4 / -46.8

Eight endpoints still fail, all on the link. The link path is five BUFx6f
repeaters over 230 um, each stage about 90 ps with the platform's average wire
resistance, and its figure is pessimistic until the global route assigns the
link to M6. The egress keeps 0.9 ps, most of its path being about 155 ps of
wire from the ``rsp_ready`` pin. The bench passes on the committed RTL with
unchanged figures, and the slice's mutant run still catches 27 of 30 and 15 of
20. The slice now holds 12,531 cells of its own after synthesis and 16,126
after placement (2,556 um2, 27% LVT, no SLVT).

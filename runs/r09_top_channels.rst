Slice placement on whole-site channels
======================================

The floorplan check measured the plain channels between the banks at
12.04 um against the specification's 12 um. The banks were placed at a
12.0 um pitch gap, which is 222.2 sites, and ``place_macro`` moved each bank
onto the site grid, so the gaps came out one site wider. The floorplan now sets
the channel to 222 sites (11.988 um) and rounds the east and west strips to
whole sites, so the banks land where the script puts them.

.. code-block:: text

   PASS  channels: 2 rows of banks, widest channel 11.99 um, limit 12 um

R09 placed the slice again from a clean build of the same RTL, with the bank's
views from the same bank placement as R05 (``make top-place``, four threads).
Timing now meets the placement target. The egress's worst path still starts at
``rsp_ready``, but it ends on a response register at -28.9 ps instead of
-91.3 ps, and only 644 endpoints fail. The cause of the difference against R07
was not isolated, since no RTL or constraint changed between the runs. Treat
the egress path as marginal until its restructure lands.

.. list-table::
   :header-rows: 1

   * - Unit
     - R07 slack (ps)
     - R09 slack (ps)
   * - link
     - -36.3
     - -31.2
   * - egress
     - -91.3
     - -28.9
   * - ingress
     - -29.2
     - +67.2
   * - request bus
     - -34.1
     - +66.9
   * - training
     - -13.4
     - +85.4
   * - whole slice, WNS / TNS
     - -91.3 / -145,069
     - -31.2 / -12,028

The link path is five BUFx6f repeaters over 230 um, each stage about 90 ps
with the platform's average wire resistance. Its figure is pessimistic until
the global route assigns the link to M6. The slice holds 16,374 cells of its
own (28% LVT, no SLVT) beside 14,555 taps, and its global route has no
overflow (575,243 um of wire).

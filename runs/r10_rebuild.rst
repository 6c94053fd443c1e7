R10: both levels rebuilt without loadless buffers, the top with more hold
=========================================================================

Both levels were built again from a clean build folder at eight threads
(``make final abstract LEVEL=rtu_slice``, then ``make final LEVEL=rtu``),
after two changes, and the project's own checks ran on the result.

* Placement repair had left buffers whose loads had moved to another buffer:
  2 in the slice and 80 at the top, 27 of them still in the routed top. The
  placement and clock tree stages now remove every buffer and inverter that
  drives nothing.
* Flat timing of the database of R9 passed hold at FF by only 1.05 ps in
  shift, and with the sign-off command's extraction it failed by up to 5.5 ps
  on the ``nf_rdata`` inputs of the node cache. The top's port budgets count
  from the mean clock arrival at the registers, and read flat that mean
  takes in the slices' registers, which arrive 15 to 20 ps earlier than the
  top's own at FF. The top's hold repairs now keep 15 ps more margin.

.. list-table::
   :header-rows: 1

   * - figure
     - R6 / R9
     - R10
   * - slice cells after routing
     - 35,986
     - 35,833
   * - slice setup / hold in the flow (SS / FF)
     - +32.6 / +7.3 ps
     - +56.9 / +8.0 ps
   * - top cells after routing
     - 31,428
     - 34,123
   * - top setup / hold in the flow (SS / FF)
     - +17.7 / +10.2 ps
     - +9.3 / +23.0 ps
   * - flat setup at SS, all modes
     - +24.0 ps
     - +15.9 ps
   * - flat hold at FF, worst mode
     - +1.05 ps (shift)
     - +7.2 ps (func, mbist)
   * - shift skew, nominal, phase 0 / phases 1 to 3 at SS
     - 59.7 / 37.5 ps
     - 59.3 / 59.3 ps

The checks on R10, each with its target:

* ``make flat-timing``: passes in 105 s for 12 sessions, no failing end in
  any mode or corner. The worst setup is +15.9 ps at SS and the worst hold
  +7.2 ps at FF, both at the top's registers; inside the slices hold at FF is
  +8.0 ps, as in the slice alone. The skew within each phase is at most
  59.3 ps nominal. With the 5% derates applied to each arrival the spread
  reaches 129.2 ps in phase 0 at SS. The check judges the nominal spread.
* ``make ir-drop``: passes. At 1.25 times peak power the sum of the two
  levels' drops is at most 0.70% in func (VSS: slice 0.27%, top 0.43%) and
  0.26% in shift (VSS: slice 0.09%, top 0.18%) against 3%.
* ``make targets``: the result reaches its bin in 6 cycles in every slice
  (limit 7), no SLVT cell at either level, the slice sized at 53.9%, 173
  chains of at most 322 flops each on one shift clock.
* ``make scan-sim SCAN_STAGE=final`` at both levels: every chain passes, 32
  in the slice and 141 in the unit.
* ``make handoff``: writes every view of both levels and the IR maps, the
  top's LEF with every obstruction inside its outline.

Not run on R10: the layout tool's own placement check of the top (``make
check LEVEL=rtu``), which stops on the tool's message STA-3793 about the
slice's timing model with tied pins and then counts the slices' input pins
as unconstrained. The sign-off command's constrained check passes on the
same constraints at the top.

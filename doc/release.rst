============================
Gonbad-ADR 1.0 release notes
============================

Release 1.0 is the flat ASAP7 hard macro ``gonbad_adr`` with ``LANES`` = 8, its core clock
``clk`` at 1.35 GHz and its fabric clock ``hclk`` at 400 MHz, released from commit 829d92b. The
layout is that of the flow at commit 6d2c788, and the small views committed in ``views/`` are those of commit 51e9d8b. The
Gonbad-ADR integration notes give what the chip needs to place, connect, clock, time, test and
power the block, and the Gonbad-ADR interface specification gives its behaviour at the ports and
registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Die
     - 311.472 x 222.480 um
     - LEF view
   * - Cells at synthesis
     - 82,450
     - Run record Area and outline at first synthesis, section Cells and area by unit
   * - Standard cells in the final layout
     - 95,353
     - Run record Hold buffers by endpoint class, section At 8 lanes
   * - SRAM macros
     - 19
     - Integration notes, section SRAM macros
   * - Scan chains
     - 24 of 721 or 722 flip-flops
     - Scan chain list of the final layout


Views
-----

``make views`` builds every view from the final layout of the flow, and ``make views-only
FINAL_DIR=DIR VIEWS_DIR=DIR`` builds them from a copy of a layout. The released views were built
from a copy of the layout of the flow at 6d2c788. The large views are not kept in the repository,
and ``checksums.txt`` beside them (``scripts/view_checksums.py``) gives their sizes and SHA-256
checksums. The checksums of the small views are those of the files in ``views/``, from
``sha256sum``, and equal those of the built copies. The GDS checksum is that of the release
run's GDS. The GDS records the date it was written, so each build of it has another checksum
(the copy built before the release run had ``279075b4...``); its layout is checked against the
database by the drc check of every sign-off run. The netlist and SPEF checksums of the release
run equal those below.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - View
     - Bytes
     - SHA-256
   * - ``gonbad_adr.gds``
     - 208,157,280
     - ``79c4512ad08daea49dba9ea344f704cf3544930b65767766b373f06c46a41d5a``
   * - ``gonbad_adr.v``
     - 17,834,812
     - ``f68b6f355e10f77ee491fbe032b6a4ba2acf38f2c8fb78a3dddf6973d01bf696``
   * - ``gonbad_adr_slow.spef``
     - 160,553,712
     - ``20c9343081b006c9bcccae1892255de6e92d8239772d60e4f8cf0a773d227c03``
   * - ``gonbad_adr_fast.spef``
     - 160,553,712
     - ``20c9343081b006c9bcccae1892255de6e92d8239772d60e4f8cf0a773d227c03``
   * - ``gonbad_adr.lef``
     - 135,622
     - ``1e319aca86bed9a9c1ec9a1bfde733e9750b6c9c4024b712de3202c7b204e67a``
   * - ``gonbad_adr_slow.lib`` (SS)
     - 2,235,418
     - ``8aed7ed6f991ecd86140ece6fc09aac9bd5475110e4a66568d63c07c4d0a98d8``
   * - ``gonbad_adr_fast.lib`` (FF)
     - 2,173,939
     - ``5676269d6d48cd3e161d37f17957a356e4c5a4d6b2ccabfb788545e55cf1caec``
   * - ``gonbad_adr_func.sdc``
     - 242,579
     - ``40f2a4ba313561b64c36af212b1095960295ede9d038333f4a87a9cf0fd635d0``
   * - ``gonbad_adr_shift.sdc``
     - 249,492
     - ``04c498bd23d6cd8c5ac81ada5bca2a37b288cdb7a6db9797b82876c0f86f2210``

ASAP7 has one set of extraction rules, so the two SPEF files hold the same extraction and have
the same checksum.


Sign-off
--------

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
829d92b with an empty ``build/``, ended in ``SIGNOFF PASS gonbad_adr: 31 passed; not applicable:
frozen, antenna, levels``, and the project's own checks passed. It took 1 hour 28 minutes, and
the machine's memory in use peaked at 27.8 GB (run record Whole sign-off runs, section Release
run).

The fast Liberty view agrees with flat timing of the routed layout at FF within 0.95 ps on all
16 arcs that ``make liberty-check`` compares, against a tolerance of 2 ps (run record Hand-off
views and the statement of work's report).


Listed misses
-------------

The sign-off configuration's list of pending items, ``signoff/pending``, is empty. One finding
of the design review stands as listed: LW-3, mutants of the RTL that survive the testbench. In
the mutant run at 8 lanes (commit 5f703dd, 34 cases) 28 of 30 mutants over all modules and 18 of
20 in control logic were caught, against bars of 26 and 14. Four survive (run record Coverage
and mutants):

* ``adr_score.sv:306``, bit 0 of the candidate product inverted in the product comparison;
* ``adr_clkgate.sv:8``, ``SE`` of the clock gate of lane 2 stuck at 1;
* ``adr_corrseq.sv:252``, ``next_valid`` stuck at 1 in the window load;
* ``adr_diff.sv:285``, ``ref_valid`` stuck at 1.

The run record argues for each that it changes no port value for any input. The sign-off
command's proof does not decide them in its time, so they remain survivors.


Known weaknesses
----------------

* Hold buffers. The final layout holds 2,893 hold buffers, and 1,022 of them delay the 256
  ``pt_in`` paths into stage 1 of the pass-through bus, about four a bit. A larger clock offset
  for stage 1 would move it out of the window that sign-off allows registers on port paths, so
  these stay. The cause of the 741 register-to-register buffers was not examined, and the paths
  between the two clocks in shift mode were not checked as their cause (run record Hold buffers
  by endpoint class, section At 8 lanes).
* Clock tree depth. The gated trees of ``u_colproj`` and ``u_network`` set the depth of every
  tree, and the others are padded to them. Placing their far registers nearer the rest, or
  copying their gates by hand, was not tried (run record Closure at 8 lanes, Not done).
* Coverage. Three points of the RTL are not reached by any input at 8 lanes, and coverage and
  mutants were not measured at 5 or 11 lanes (run record Coverage and mutants).
* Reset sweeps. The crossing sweeps of the bench hit the registered reset of the sending side in
  every cycle of a transfer. The receiving side is hit where the phase of the two clocks puts
  it: with seed 62 ``clk`` cycles 7 and 10 of the configuration transfer were missed, with seed
  63 cycle 10, and a status transfer of 13 cycles was not hit in its last cycle. The runs from
  random starts in Verilator have no make target (run record Gate-level simulation of the
  synthesized netlist).
* SRAM timing. The SRAM macros have a typical timing view only, derated by 10% at every corner,
  so every timing figure that includes an SRAM path is an estimate (integration notes, section
  SRAM macros).
* Equivalence with the RTL. The sign-off's rtl check proves the final netlist against the RTL
  except for 1,813 of 54,731 compare points (``u_colproj.tile_sum`` among them), which rest on
  20,000 random cycles (whole sign-off run 2). The equivalence check against the synthesized
  netlist is a full proof.
* Repeated code. The three memory wrappers (``adr_bank``, ``adr_tbank``, ``adr_pbuf``) and the
  three behavioural SRAM models repeat each other except for their sizes. They were not merged
  into one parameterized module because the RTL is frozen.
* Power and drop. The power and the static drop rest on the statement of work's SRAM power
  estimates (141.7 mW of the 185.2 mW), so both are estimates.
* SDC views. The SDC views were not timed against the block's own constraints to show equal
  slack. Their port delays count from the registers' mean clock arrival, where the constraints
  count from the register nearest it (run record Hand-off views and the statement of work's
  report, Not done).

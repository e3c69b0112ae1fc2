Fill
====

No level holds fill in its views, and ``golconda_abd``'s release 1.7 layout
fails the kit's density rules with 91 markers (run 182). ``make fill`` adds a
fill stage after ``make finish``; its GDS, ``build/flow/final_fill.gds``, is
not yet in the views. The runs below judge it on layouts rebuilt from
b6cfaee's flow, whose stages are those of release 1.7. On the rebuilt
``golconda_abd`` layout, sign-off's slack and power checks (run 207,
``--only slack,power``) gave release 1.7's figures: setup +0.935 ns, hold
+0.078 ns, 36.19 mW.

Stage
-----

``flow/fill.tcl`` fills Metal1 to TopMetal2 of the finished database with the
layout tool's fill command and the rules of ``flow/fill.json``, over the
whole die, and writes the fill as the DEF's FILLS. The stream-out maps them to
the filler datatype. ``scripts/fill_activ.py`` then moves that fill into the
GDS's top cell and adds Activ filler outside every instance, since the layout
tool's fill knows only the layers of the technology LEF and refused Activ
(``tools/logs.rst``, Fill). The database, its DEF, the netlist and the timing
views stay those of ``make finish``.

==========  ======================================  =========================================
Layers      Shapes (um)                             Spaces (um)
==========  ======================================  =========================================
Metal1-5    5 x 2, 3 x 2, 5 x 1, 2 x 1, long in     0.6 between fill, 0.5 to other metal
            the routing direction                   (kit: 0.42 and 0.42)
TopMetal    10 x 5                                  3.0 between fill, 4.9 to other metal
                                                    (kit: 3 and 3)
Activ       5 x 5, then 2 x 2 in what is left       0.5 between fill (kit: 0.42), 1.1 from
                                                    every instance (kit: 1.1 to Cont and
                                                    GatPoly, 1.0 to NWell), 1.0 inside the die
==========  ======================================  =========================================

The first metal rules, one shape of 5 x 2 um with 1.2 um between fill and
1.0 um to other metal, left Metal1 to Metal5 at 29.52%, 24.34%, 27.23%,
31.76% and 30.39% of ``golconda_abd``'s die (run 198), short of 35%, because
the routed layers leave few gaps of 3.2 um. The four sizes and the smaller
spaces fill the narrower gaps.

Runs
----

===  =====================================================================================
Run  What
===  =====================================================================================
198  the kit's density rules alone (its DRC runner with ``--density_only``) on
     ``golconda_abd``'s GDS with the first metal rules and no active fill
199  the same on ``golconda_abd``'s GDS with the stage as committed
200  ``signoff run signoff/golconda_abd_fill.toml --only drc,lvs`` with
     ``extra_rules = false``: the main deck with the density rules, and LVS
201  the kit's density rules alone on the filled GDS of the grade, the compact
     derivative and the self-test level (``make g130-fill``, ``compact-fill``,
     ``mbist-fill``)
202  ``signoff run signoff/golconda_abd_fill.toml --only drc``, the main and extra
     decks with the density rules
203  OpenROAD's extraction, as the SPEF views make it, of ``golconda_abd``'s DEF with
     and without the fill
204  ``signoff run signoff/golconda_abd_130_fill.toml --only drc``, as run 202 on the
     grade's filled GDS
205  the same on the compact derivative's (``golconda_abd_compact_fill.toml``)
206  the same on the self-test level's (``golconda_abd_mbist_fill.toml``)
207  ``signoff run signoff/golconda_abd.toml --only slack,power`` on the rebuilt,
     unfilled ``golconda_abd`` layout
208  run 202 again, alone
===  =====================================================================================

Runs 199 to 206 ran with the stage of 869a90a; the active fill's script had
only its import and its read error changed after runs 199 to 201 built their
GDS files, and ``golconda_abd``'s filled GDS made again with 869a90a's script
was the same apart from header dates (``scripts/compare_gds.py``). Runs 200
and 202 started on the GDS made first.

Results
-------

Global densities in runs 199 and 201 (Activ with its filler; the minimum is
35% for Activ and Metal1 to Metal5, 25% for the top metals, and the maximum
55%, 60% and 70%):

===========  ============  ======  =======  =========
Layer        golconda_abd  grade   compact  self-test
===========  ============  ======  =======  =========
Activ        36.11%        36.11%  37.76%   36.09%
Metal1       46.60%        46.62%  44.05%   46.51%
Metal2       40.15%        39.92%  36.15%   40.04%
Metal3       40.87%        41.13%  37.38%   40.46%
Metal4       47.83%        47.27%  45.67%   46.83%
Metal5       51.14%        51.64%  49.33%   50.51%
TopMetal1    35.95%        35.95%  43.01%   35.95%
TopMetal2    47.56%        47.56%  47.71%   47.56%
===========  ============  ======  =======  =========

The kit's density runner reported no violation on any of the four filled
GDS files, the 800 um window rules among them, which had failed in 42
windows on ``golconda_abd`` with the first metal rules (run 198). Activ filler is 173,156 um2 on
``golconda_abd`` (13,637 squares), 173,795 on the grade, 153,680 on the
compact derivative and 162,769 on the self-test level. The compact
derivative's Metal2 has the least margin, 1.15 points.

Run 200 on ``golconda_abd``: DRC passed, 3 of 3 items (the GDS held to the
database, and the main deck with the density rules with no marker, 960 s),
and LVS passed, 11 of 11 items (742 s), with the fill in the GDS and the
unfilled DEF as the database.

Run 203: the extraction of the DEF with the fill gave the same 85,346 nets and
the same total capacitance, 721.64 pF at the slow corner, as without it; the
two SPEF files differ only in their date line. The extraction therefore
leaves the fill out, and so does sign-off's, which reads the same DEF. The
fill's coupling to the signal wires, 0.5 um away on Metal1 to Metal5, is not
in any timing figure.

Runs 202 and 204 to 206 ran at the same time, and the machine ran out of
memory: the kernel stopped KLayout in the extra rules of each, after 39 to
50 minutes (``klayout exited with -9``, sign-off's ERROR). The two items
that passed in each hold the GDS to the database (every shape of the
database in the GDS, the same cells); the deck item ended in the error, so
these runs give no deck result at all. That was a fault of the schedule, not of the layouts or
the tools: four runs of 3.6 to 4.5 GB each beside the main decks. Run 208
ran them on ``golconda_abd``'s filled GDS alone: DRC passed, 3 of 3 items,
with the main, extra and density rules and no marker, in 3,718 s. The three
other levels' extra rules were not run again.

Open
----

- The fill is not in the views, so no release holds it, and no level's
  whole sign-off has run with it.
- The fill's capacitance is not extracted (run 203), so its effect on timing
  and power is not known.
- The extra rules, which hold the fillers' minimum width and space, passed
  on ``golconda_abd``'s filled GDS (run 208); on the other levels they did
  not end (runs 204 to 206), and LVS was run with the fill on
  ``golconda_abd`` alone (run 200).

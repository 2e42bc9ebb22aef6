Kit update views
================

The kit update bans SLVT cells below x1 drive and every AOI or OAI gate with
four or more inputs in every Vt, and raises wire capacitance per unit length by 12% on M2
to M7. ``make kit-update`` runs ``scripts/kit_update.py`` on the installed
kit, reading the file lists from the flow's platform file, and writes the
updated views to ``build/kit_update`` under the kit's own file names. The kit
itself is not touched and none of its files is committed.

What the script changes
-----------------------

=============================== ======= =====================================================
view                            files   change
=============================== ======= =====================================================
Liberty (LVT, RVT, SLVT at SS,  45      banned cell groups removed, all other text unchanged
FF and TT)
cell LEF (L, R, SL)             3       banned macros removed (38, 38 and 66)
technology LEF                  1       none, since it states no capacitance on any layer
layer RC script (setRC.tcl)     1       M2 to M7 capacitance and the set_wire_rc signal and
                                        clock capacitance times 1.12
extraction rules                1       coupling and fringe columns of every M2 to M7 table
(rcx_patterns.rules)                    times 1.12 (1,845 rows), RESOVER tables unchanged
=============================== ======= =====================================================

Resistance, vias, M1 and M8 and above keep the kit's figures. The products
are written exactly (for example 1.84542E-01 becomes 2.0668704E-1), so the
test can ask for equality. The set_wire_rc figures carry no layer, but the
signal figure lies within 2% of the mean of the six layers, so they are scaled
with the layers. The SRAM's Liberty and LEF and the cell GDS are unchanged and
stay where the kit has them.

The banned set is found from the Liberty. Drive and Vt come from the cell name
(``xp33`` is 0.33, ``_SL`` is SLVT), and the input count from the pins whose
direction is input. Every inverting AND-OR gate counts as an AOI or OAI gate,
so the kit's nested gates A2O1A1I, A2O1A1O1I and O2A1O1I (four and five
inputs) are banned in every Vt. Cells with no Liberty view (fillers, taps and
decaps) are judged by their LEF name, so the SLVT xp5 filler is banned as a
cell below x1; a name without a drive (TAPCELL) is not. The list is
``build/kit_update/banned_cells.txt`` with Vt, drive, inputs and reason.

Sign-off reads the same files. Its own extraction of the lane (the parasitics
script of its run) reads the kit's ``rcx_patterns.rules``, and ``signoff help
block`` takes a corner's ``lib`` and ``rcx`` under ``[[corner]]`` and the LEFs
under ``[platform] lef``, technology first. A scratch configuration with the 15
updated Liberty files per corner as a list, the updated rules as ``rcx`` and
the four updated LEFs passed ``signoff validate``.

Banned cells
------------

==== ===== =================================================================
Vt   count cells
==== ===== =================================================================
LVT  38    A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211x1 AOI211xp5 AOI221x1 AOI221xp5
           AOI222xp33 AOI22x1 AOI22xp33 AOI22xp5 AOI311xp33 AOI31xp33
           AOI31xp67 AOI321xp33 AOI322xp5 AOI32xp33 AOI331xp33 AOI332xp33
           AOI333xp33 AOI33xp33 O2A1O1Ixp33 O2A1O1Ixp5 OAI211xp5 OAI221xp5
           OAI222xp33 OAI22x1 OAI22xp33 OAI22xp5 OAI311xp33 OAI31xp33
           OAI31xp67 OAI321xp33 OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33
           OAI333xp33 OAI33xp33
RVT  38    the same 38 as LVT
SLVT 66    the same 38, the 27 other Liberty cells below x1 (AOI21xp33
           AOI21xp5 HAxp5 HB1xp67 HB2xp67 HB3xp67 HB4xp67 INVxp33 INVxp67
           MAJIxp5 NAND2xp33 NAND2xp5 NAND2xp67 NAND3xp33 NAND4xp25
           NAND4xp75 NAND5xp2 NOR2xp33 NOR2xp67 NOR3xp33 NOR4xp25 NOR4xp75
           NOR5xp2 OAI21xp33 OAI21xp5 XNOR2xp5 XOR2xp5) and the filler
           FILLERxp5
==== ===== =================================================================

Of the kit's inverting AND-OR gates only AOI21 and OAI21 remain. Below x1 the kit
also has the drives xp2, xp25 and xp75, and those are banned in SLVT too.

The test
--------

``make test-kit-views`` (``tests/kit_update/check_views.py``) splits each view
and the kit's file by their layout, not by the script's parser, and compares:

================= ====================================================================
view              compared
================= ====================================================================
Liberty, cell LEF text outside the cells equal, each kept cell equal, kept cells are
                  exactly the kit's less the listed ones
technology LEF    every line equal (0 capacitance figures on M2 to M7)
setRC.tcl         every line equal but 8 capacitance figures, each 1.12 times the kit's
extraction rules  every line equal but 3,690 figures (coupling and fringe of 1,845
                  rows), each 1.12 times the kit's
banned list       every Liberty cell or LEF macro with an xp drive in SLVT, and every
                  Liberty cell with an inverting AND-OR name (AOI, OAI, A2O1A1I and
                  the like) and four or more input pins, is listed, and nothing else
================= ====================================================================

It fails on each of three spoiled copies made by scripts in ``tests/cases``,
with that fault alone::

  FAIL rcx      rcx_patterns.rules: 3690 figures
       line 1898: 1.14609e-05 is not 1.12 x 1.14609e-05
  FAIL liberty  lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz: 37 cells, 6 banned
       banned cells left: INVxp33_ASAP7_75t_SL
  FAIL cell_lef lef/asap7sc7p5t_28_R_1x_220121a.lef: 212 cells, 38 banned
       allowed cells missing: INVx1_ASAP7_75t_R

Run by hand on a list without A2O1A1Ixp33 RVT and the SLVT filler, it fails
on the rule::

  FAIL banned   banned_short.txt: 140 cells
       meet the rule but are not listed: A2O1A1Ixp33_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL

As a check of the rules in the extractor, the frozen lane's
routed database was extracted once with the kit's rules and once with the updated ones.
The total wire capacitance went from 60.168 pF to 67.388 pF (1.12001 times),
the median net's capacitance rose 1.1200 times, and the resistance sections of the two SPEF
files are identical. This ran by hand and is not in CI.

Banned instances
----------------

``make check-banned`` counts the instances of each listed cell in the placed
ECO designs (the COMPONENTS of their final DEF, fillers, taps and decaps
included) and fails on any. ``make test-check-banned`` shows it failing on
``tests/cases/banned_netlist.v`` (one AOI22xp5 RVT and one HB1xp67 SLVT) and
on ``tests/cases/banned_design.def`` (one A2O1A1Ixp33 RVT and one SLVT xp5
filler), and passing once those are swapped.

The frozen flow keeps the cells of the first rule out through dont_use, but
not the nested gates, so the frozen layouts hold them (1,880 in the lane and
121 at the top in the netlists of runs lane-21 and top-22), together with the
SLVT xp5 filler (1,000 in the lane, 20,263 at the top). The ECO splits each
nested gate in two and fills with the R and L fillers alone (``kit-eco.rst``).

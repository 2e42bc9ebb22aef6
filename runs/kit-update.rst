Kit update views
================

The kit update bans SLVT cells below x1 drive and every AOI or OAI gate with
four or more inputs, and raises wire capacitance per unit length by 12% on M2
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
cell LEF (L, R, SL)             3       banned macros removed (34, 34 and 65)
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
direction is input. The AOI and OAI families are taken by name, so the kit's
nested gates A2O1A1I, A2O1A1O1I and O2A1O1I count as banned only in SLVT
below x1. The
list is ``build/kit_update/banned_cells.txt`` with Vt, drive, inputs and reason.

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
LVT  34    AOI211x1 AOI211xp5 AOI221x1 AOI221xp5 AOI222xp33 AOI22x1
           AOI22xp33 AOI22xp5 AOI311xp33 AOI31xp33 AOI31xp67 AOI321xp33
           AOI322xp5 AOI32xp33 AOI331xp33 AOI332xp33 AOI333xp33 AOI33xp33
           OAI211xp5 OAI221xp5 OAI222xp33 OAI22x1 OAI22xp33 OAI22xp5
           OAI311xp33 OAI31xp33 OAI31xp67 OAI321xp33 OAI322xp33 OAI32xp33
           OAI331xp33 OAI332xp33 OAI333xp33 OAI33xp33
RVT  34    the same 34 as LVT
SLVT 65    the same 34, and the 31 other cells below x1: A2O1A1Ixp33
           A2O1A1O1Ixp25 AOI21xp33 AOI21xp5 HAxp5 HB1xp67 HB2xp67 HB3xp67
           HB4xp67 INVxp33 INVxp67 MAJIxp5 NAND2xp33 NAND2xp5 NAND2xp67
           NAND3xp33 NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33 NOR2xp67 NOR3xp33
           NOR4xp25 NOR4xp75 NOR5xp2 O2A1O1Ixp33 O2A1O1Ixp5 OAI21xp33
           OAI21xp5 XNOR2xp5 XOR2xp5
==== ===== =================================================================

Of the kit's AOI and OAI gates only AOI21 and OAI21 remain. Below x1 the kit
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
banned list       every Liberty cell with an xp drive in SLVT, or an AOI or OAI name
                  with four or more input pins, is listed, and nothing else
================= ====================================================================

It fails on each of three spoiled copies made by scripts in ``tests/cases``,
with that fault alone::

  FAIL rcx      rcx_patterns.rules: 3690 figures
       line 1898: 1.14609e-05 is not 1.12 x 1.14609e-05
  FAIL liberty  lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz: 37 cells, 6 banned
       banned cells left: INVxp33_ASAP7_75t_SL
  FAIL cell_lef lef/asap7sc7p5t_28_R_1x_220121a.lef: 212 cells, 34 banned
       allowed cells missing: INVx1_ASAP7_75t_R

As a check of the rules in the extractor, the frozen lane's
routed database was extracted once with the kit's rules and once with the updated ones.
The total wire capacitance went from 60.168 pF to 67.388 pF (1.12001 times),
the median net's capacitance rose 1.1200 times, and the resistance sections of the two SPEF
files are identical. This ran by hand and is not in CI.

Banned instances in the frozen netlists
---------------------------------------

``make check-banned`` counts instances of each listed cell in the final
netlists and fails on any. It fails on ``tests/cases/banned_netlist.v`` (one
AOI22xp5 RVT and one HB1xp67 SLVT) and passes once those two are swapped.

================ ========= ================ ==================================
netlist          instances banned instances other figures
================ ========= ================ ==================================
rrx_lane final.v 35,142    0                1,880 nested AOI gates (RVT, LVT)
rrx_top final.v  14,370    0                121 nested AOI gates (RVT, LVT)
================ ========= ================ ==================================

The frozen netlists hold no banned cell, because the flow's platform file has
kept the same cells out through dont_use since the flow first landed. The
placed layouts do hold FILLERxp5_ASAP7_75t_SL (1,000 in the lane, 20,263 at
the top), which write_verilog leaves out of final.v. The filler has no
Liberty view and no drive, so the list does not ban it and the SL cell LEF
keeps it.

Open points
-----------

* Whether the nested A2O1A1I, A2O1A1O1I and O2A1O1I gates count as AOI
  gates. Counted, they would ban 1,880 lane and 121 top instances.
* Whether the SLVT filler counts as a cell below x1. The R and L fillers of
  the same width would replace it.
* The ECO build and its sign-off configurations read these views
  (``kit-eco.rst``).

001 Reduced platform
====================

``python3 flow/make_platform.py`` copied the installed ASAP7 platform to ``build/platform/asap7_m7`` and removed everything on or above M8:

.. code-block:: text

   make_platform: lef/asap7_tech_1x_201209.lef: removed 12 items
       LAYER V7
       LAYER M8
       LAYER V8
       LAYER M9
       LAYER V9
       LAYER Pad
       VIA VIA9Pad
       VIA VIA89
       VIA VIA78
       VIARULE Pad_M9
       VIARULE M9_M8
       VIARULE M8_M7
   make_platform: setRC.tcl: removed 2 items
   make_platform: openRoad/make_tracks.tcl: removed 3 items
   make_platform: KLayout/asap7.lyt: removed 17 items
   make_platform: KLayout/asap7.lyp: removed 19 items
   make_platform: kept unchanged: drc/asap7.lydrc, rcx_patterns.rules

V9 and Pad were removed with M9, because without M9 the LEF stack would make V9 a cut from M7 to Pad. The script checks that every edited file is its original with text taken out and nothing added. The platform's ``openlane`` folder is not copied, since it configures another flow and its layer lists cannot lose entries without being rewritten. The DRC deck and the extraction rules are copied unchanged. The extraction rules still hold tables for layers 8 to 10 by number, and those tables go unused.

The layer check was run on the kit's technology LEF, on the derived one, on every LEF and GDS of the derived platform, and on a GDS made with one box on layer 80/0:

.. code-block:: text

   check_layers: M8: 5 references: line 572 (LAYER M8), line 657 (VIA VIA89), line 668 (VIA VIA78), line 743 (VIARULE M9_M8)
   check_layers: V7: 3 references: line 566 (LAYER V7), line 670 (VIA VIA78), line 757 (VIARULE M8_M7)
   check_layers: FAIL /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef has 16 shapes or references on M8, M9, V7, V8
   check_layers: PASS build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef
   check_layers: M8 (80/0): 1 shapes
   check_layers: FAIL build/flow/checks/bad_m8.gds has 1 shapes or references on M8, M9, V7, V8

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Kit technology LEF
     - FAIL, 16 references
   * - Derived technology LEF
     - PASS
   * - Derived cell and SRAM LEFs (27 files)
     - PASS
   * - Derived cell GDS (4 files)
     - PASS
   * - GDS with one M8 box
     - FAIL, 1 shape
   * - A LEF with no layer, macro or END LIBRARY, and a missing file
     - FAIL, could not be checked

The GDS layer numbers are read from the kit's own KLayout layer map, so the check follows the kit. The block's final GDS has not been checked yet, because the flow does not reach it.

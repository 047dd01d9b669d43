r41 density probe on the release database
=========================================

The sign-off configuration leaves the kit's density rules out (``[decks]`` has no ``density`` key), and the block carries filler cells but no metal or Activ fill. Run r41 ran the kit's density rules once on the GDS of release 1.1 (run r40's final database) to give the chip the figures: a copy of ``signoff/olmv.toml`` with ``density = true`` added under ``[decks]``, outside the repository, ``signoff run COPY --only drc --out DIR -j 8`` (signoff 1.6d) in a clean clone of commit 80db47f with its build folder linked to r40's. The main rules ran again with it. The check took 4,206 s, 3,146 of them in the density deck.

.. code-block:: text

   FAIL  drc          3 of 17 items passed, 4206 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/AFil.g2: 8 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M1Fil.h: 13 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/M2.j, M3.j, M4.j, M5.j: 1 each (global density under 35%)
           fail rule/M2Fil.h: 23, M3Fil.h: 20, M4Fil.h: 21, M5Fil.h: 23 (800 x 800 um windows under 25%)
           fail rule/TM1.c, TM2.c: 1 each (global density under 25%)

The deck's density table:

.. code-block:: text

   Activ      Density % = 24.77%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 15.78%  [Min = 15.00%]
   Metal1     Density % = 22.01%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 13.53%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 17.81%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 14.81%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 11.38%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 12.33%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Every failing rule is a minimum density; no maximum is exceeded, and GatPoly passes. The gds, cells and deck items and the main rules gave no marker, as in r40's sign-off. The block does not meet the kit's density rules without fill: Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 need fill, in the block's GDS or at the chip, before the chip's density check. TopMetal2 is empty because the block routes up to TopMetal1 and the chip's grid takes TopMetal2. The release's sign-off does not include these rules, and no fill was added here.

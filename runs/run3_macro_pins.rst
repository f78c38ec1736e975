Macro pins off the M4 tracks
============================

Runs 3, 4, 6 and 7. The bank and candidate buffer macros were placed at the
rows that the floorplan chose for them, with no regard to the M4 tracks.

In run 3 the detailed router stopped at its first step: 1,066 pins of the
``fakeregfile_64x64`` macros, in both orientations, had no access point. The
macros' signal pins are 0.024 um M4 bars on a 0.048 um pitch, and at a bank
row of 132.300 um their centres lay 0.012 um off the M4 tracks (0.012 um plus
a multiple of 0.048 um). The router reaches such pins only along a track.

We now lower each macro from its intended place until its pins are on
tracks, by less than 0.048 um:

- Run 4 also kept the macros on the row grid, which put the banks at
  131.760 um. That routed, but the banks stood 0.62 um below the core's north
  edge, outside the 0.3 um that the floorplan check allows.
- Run 6 dropped the row grid and put the banks at 132.336 um. The router then
  left two M4 spacing markers at the south-west and north-west corners of
  bank 5. The follow-pin rails of the channel rows run on every row boundary,
  and where an M9 strap crosses the rail 0.036 um below the bank, the via
  stack's M4 landing comes within 0.024 um of the bank's M4 obstruction.
- Run 7 also keeps each north and south macro edge either on a row boundary
  or at least 0.06 um inside it, which puts the banks at 132.288 um.

=================================  ========  ========  ========  ========
                                   Run 3     Run 4     Run 6     Run 7
=================================  ========  ========  ========  ========
Bank south edge (um)               132.300   131.760   132.336   132.288
Distance to core's north edge      0.08      0.62      0.04      0.09
Pins without access                1,066     0         0         0
Router markers at the macros       stopped   0         2         0
Floorplan check ``bank_rows``      pass      fail      pass      pass
=================================  ========  ========  ========  ========

The candidate buffer stays at 6.480 um in every run, where its pins already
lie on tracks and its south edge is on a row boundary.

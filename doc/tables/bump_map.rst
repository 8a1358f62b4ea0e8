.. ============================================================================
.. bump_map.rst
.. Bump map with the straps under each bump, generated
.. ============================================================================
.. Written by flow/checks/bump_table.py (make bump-table) from
.. flow/galatea_cds/bump_map.csv and the [power] table of signoff/galatea_cds.toml.
.. Edit the script, not this file.

The map holds 18 VDD bumps with 96 source points and 18 VSS bumps with 104
source points. Each bump is given in the following table. Coordinates are in
um from the die's lower left corner, and each strap is named by the coordinate
of its centre line.

====  ===  ========  ========  =========  ==================  ======
Bump  Net  Centre x  Centre y  Footprint  M9 straps (um)      Points
====  ===  ========  ========  =========  ==================  ======
A1    VDD  50.730    11.130    16         x 50.600            4
A2    VSS  100.730   11.130    16         x 99.200            4
A3    VDD  150.730   11.130    16         x 147.800           4
A4    VSS  200.730   11.130    16         x 196.400, 207.200  8
A5    VDD  250.730   11.130    16         x 245.000, 255.800  8
A6    VSS  300.730   11.130    16         x 293.600, 304.400  8
A7    VDD  350.730   11.130    16         x 353.000           4
A8    VSS  400.730   11.130    16         x 401.600           4
A9    VDD  450.730   11.130    16         x 450.200           4
B1    VSS  50.730    61.130    16         x 45.200, 56.000    8
B2    VDD  100.730   61.130    16         x 93.800, 104.600   8
B3    VSS  150.730   61.130    16         x 153.200           4
B4    VDD  200.730   61.130    16         x 201.800           4
B5    VSS  250.730   61.130    16         x 250.400           4
B6    VDD  300.730   61.130    16         x 299.000           4
B7    VSS  350.730   61.130    16         x 347.600           4
B8    VDD  400.730   61.130    16         x 396.200, 407.000  8
B9    VSS  450.730   61.130    16         x 444.800, 455.600  8
C1    VDD  50.730    111.130   16         x 50.600            4
C2    VSS  100.730   111.130   16         x 99.200            4
C3    VDD  150.730   111.130   16         x 147.800           4
C4    VSS  200.730   111.130   16         x 196.400, 207.200  8
C5    VDD  250.730   111.130   16         x 245.000, 255.800  8
C6    VSS  300.730   111.130   16         x 293.600, 304.400  8
C7    VDD  350.730   111.130   16         x 353.000           4
C8    VSS  400.730   111.130   16         x 401.600           4
C9    VDD  450.730   111.130   16         x 450.200           4
D1    VSS  50.730    161.130   16         x 45.200, 56.000    8
D2    VDD  100.730   161.130   16         x 93.800, 104.600   8
D3    VSS  150.730   161.130   16         x 153.200           4
D4    VDD  200.730   161.130   16         x 201.800           4
D5    VSS  250.730   161.130   16         x 250.400           4
D6    VDD  300.730   161.130   16         x 299.000           4
D7    VSS  350.730   161.130   16         x 347.600           4
D8    VDD  400.730   161.130   16         x 396.200, 407.000  8
D9    VSS  450.730   161.130   16         x 444.800, 455.600  8
====  ===  ========  ========  =========  ==================  ======

.. ============================================================================
.. bump_map.rst
.. Bump map with the straps under each bump, generated
.. ============================================================================
.. Written by flow/checks/bump_table.py (make bump-table) from
.. flow/galatea_cds/bump_map.csv and the [power] table of signoff/galatea_cds.toml.
.. Edit the script, not this file.

The map holds 20 VDD bumps with 208 source points and 20 VSS bumps with 200
source points. Each bump is given in the following table. Coordinates are in
um from the die's lower left corner, and each strap is named by the coordinate
of its centre line.

====  ===  ========  ========  =========  ===========================  ======
Bump  Net  Centre x  Centre y  Footprint  M9 straps (um)               Points
====  ===  ========  ========  =========  ===========================  ======
A1    VDD  14.554    12.750    16         x 10.100, 15.500, 20.900     12
A2    VSS  64.554    12.750    16         x 61.400, 66.800             8
A3    VDD  114.554   12.750    16         x 112.700, 118.100           8
A4    VSS  164.554   12.750    16         x 158.600, 164.000, 169.400  12
A5    VDD  214.554   12.750    16         x 209.900, 215.300, 220.700  12
A6    VSS  264.554   12.750    16         x 261.200, 266.600           8
A7    VDD  314.554   12.750    16         x 312.500, 317.900           8
A8    VSS  364.554   12.750    16         x 358.400, 363.800, 369.200  12
A9    VDD  414.554   12.750    16         x 409.700, 415.100, 420.500  12
A10   VSS  464.554   12.750    16         x 461.000, 466.400           8
B1    VSS  14.554    62.750    16         x 7.400, 12.800, 18.200      12
B2    VDD  64.554    62.750    16         x 58.700, 64.100, 69.500     12
B3    VSS  114.554   62.750    16         x 110.000, 115.400, 120.800  12
B4    VDD  164.554   62.750    16         x 161.300, 166.700           8
B5    VSS  214.554   62.750    16         x 212.600, 218.000           8
B6    VDD  264.554   62.750    16         x 258.500, 263.900, 269.300  12
B7    VSS  314.554   62.750    16         x 309.800, 315.200, 320.600  12
B8    VDD  364.554   62.750    16         x 361.100, 366.500           8
B9    VSS  414.554   62.750    16         x 412.400, 417.800           8
B10   VDD  464.554   62.750    16         x 458.300, 463.700, 469.100  12
C1    VDD  14.554    112.750   16         x 10.100, 15.500, 20.900     12
C2    VSS  64.554    112.750   16         x 61.400, 66.800             8
C3    VDD  114.554   112.750   16         x 112.700, 118.100           8
C4    VSS  164.554   112.750   16         x 158.600, 164.000, 169.400  12
C5    VDD  214.554   112.750   16         x 209.900, 215.300, 220.700  12
C6    VSS  264.554   112.750   16         x 261.200, 266.600           8
C7    VDD  314.554   112.750   16         x 312.500, 317.900           8
C8    VSS  364.554   112.750   16         x 358.400, 363.800, 369.200  12
C9    VDD  414.554   112.750   16         x 409.700, 415.100, 420.500  12
C10   VSS  464.554   112.750   16         x 461.000, 466.400           8
D1    VSS  14.554    162.750   16         x 7.400, 12.800, 18.200      12
D2    VDD  64.554    162.750   16         x 58.700, 64.100, 69.500     12
D3    VSS  114.554   162.750   16         x 110.000, 115.400, 120.800  12
D4    VDD  164.554   162.750   16         x 161.300, 166.700           8
D5    VSS  214.554   162.750   16         x 212.600, 218.000           8
D6    VDD  264.554   162.750   16         x 258.500, 263.900, 269.300  12
D7    VSS  314.554   162.750   16         x 309.800, 315.200, 320.600  12
D8    VDD  364.554   162.750   16         x 361.100, 366.500           8
D9    VSS  414.554   162.750   16         x 412.400, 417.800           8
D10   VDD  464.554   162.750   16         x 458.300, 463.700, 469.100  12
====  ===  ========  ========  =========  ===========================  ======

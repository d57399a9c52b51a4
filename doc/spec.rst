CSARDAS-SSS specification
=========================

CSARDAS-SSS is the safe-site selector of the lander hazard detection processor. It turns a gridded lidar elevation map of 128 x 128 cells into a ranked list of up to eight landing sites for the guidance processor. It is one hard macro on IHP SG13G2 with one clock, ``clk``, at 115 MHz (8.695 ns). The ports, packet formats, record layout, status, errors and reset are given in the CSARDAS-SSS interface description. This document gives the function, the microarchitecture, the floorplan and the clocking.

Function
--------

Rows ``r`` and columns ``c`` run from 0 to 127. ``E(r,c)`` is the elevation of a cell. All arithmetic is on unsigned integers unless a sign is written.

Hazard
~~~~~~

With ``E`` taken over the 3 x 3 neighbourhood of ``(r,c)``:

::

    Gx = (E(r-1,c+1) + 2 E(r,c+1) + E(r+1,c+1)) - (E(r-1,c-1) + 2 E(r,c-1) + E(r+1,c-1))
    Gy = (E(r+1,c-1) + 2 E(r+1,c) + E(r+1,c+1)) - (E(r-1,c-1) + 2 E(r-1,c) + E(r-1,c+1))
    slope = |Gx| + |Gy|                              (19 bits)
    rough = max - min of the nine elevations         (16 bits)

``H(r,c)`` is 1 when any of these holds:

- the cell lies in row 0, row 127, column 0 or column 127 (its neighbourhood reaches outside the map);
- any of the nine elevations is 0xFFFF;
- ``slope > slope_threshold``;
- ``rough > roughness_threshold``.

Slope and roughness of a cell whose neighbourhood holds no-data or lies partly outside the map are not used.

Dilation
~~~~~~~~

``M(r,c)`` is the OR of ``H(r+dy, c+dx)`` over the 177 offsets with ``dx*dx + dy*dy <= 56``, where a cell outside the map counts as 1. The disk reaches 7 cells in each axis. The half-widths by row offset are:

=====  ===  ===  ===  ===  ===  ===  ===  ===
|dy|   0    1    2    3    4    5    6    7
=====  ===  ===  ===  ===  ===  ===  ===  ===
|dx|   7    7    7    6    6    5    4    2
=====  ===  ===  ===  ===  ===  ===  ===  ===

Every cell within 7 cells of the map edge is therefore masked.

Distance
~~~~~~~~

A 3-4 chamfer distance to the nearest masked cell, saturated at 255. ``sat(x) = min(x, 255)``. Values outside the map are 0.

::

    f(r,c) = 0                                                  if M(r,c)
           = sat(min(f(r,c-1)+3, f(r-1,c-1)+4, f(r-1,c)+3, f(r-1,c+1)+4))   otherwise

    d(r,c) = min(f(r,c), sat(d(r,c+1)+3), sat(d(r+1,c+1)+4), sat(d(r+1,c)+3), sat(d(r+1,c-1)+4))

The forward pass ``f`` runs from the top left, the backward pass ``d`` from the bottom right. The backward pass reads its own previous row ``d(r+1,.)``, never ``f(r+1,.)``.

Score
~~~~~

::

    q(r,c)    = (r - aim_row)^2 + (c - aim_col)^2            (15 bits)
    fuel(r,c) = (fuel_coef * q(r,c)) >> 8                    (15 bits)
    s(r,c)    = 0                                     if d(r,c) = 0
              = max(safety[d(r,c) >> 4] - fuel(r,c), 0)     otherwise  (8 bits)

Candidates
~~~~~~~~~~

Cells are ordered by score (higher first), then row (lower first), then column (lower first). This is a strict order, since no two cells share a place. The map is split into 64 blocks of 16 x 16 cells, and the candidate of a block is its first cell in this order, whatever its score. The list holds the first 16 of the 64 candidates in the same order.

Picks
~~~~~

The selector takes ``n = min(site_count, 8)`` and the map's ``divert_coef`` and ``exclusion_radius`` (``R``). Each candidate carries a working score, at first its cell's score. For pick ``k = 0, 1, ... n-1``:

1. The pick is the first remaining candidate in the order above, by working score, that has a working score above 0. If there is none, picking stops.
2. A record is sent with the pick's row, column, working score and ``k``.
3. Every remaining candidate with ``q = dr*dr + dc*dc <= R*R`` from the pick is dropped, the pick itself included. Every other one has its working score reduced by ``(divert_coef * q) >> 8``, floored at 0.

The last record of the map has ``last`` set. A map with no pick (``n = 0``, or no candidate above 0) gives one record with ``no_site`` and ``last`` set.

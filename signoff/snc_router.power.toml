# Written by flow/grid.tcl from the bump array of the power grid.
[power]
sources.VDD = [
    ["M9", 25.248, 7.610],
    ["M9", 25.248, 15.610],
    ["M9", 25.248, 23.610],
    ["M9", 15.648, 7.610],
    ["M9", 15.648, 15.610],
    ["M9", 15.648, 23.610],
    ["M9", 25.248, 107.610],
    ["M9", 25.248, 115.610],
    ["M9", 25.248, 123.610],
    ["M9", 15.648, 107.610],
    ["M9", 15.648, 115.610],
    ["M9", 15.648, 123.610],
    ["M9", 75.648, 57.610],
    ["M9", 75.648, 65.610],
    ["M9", 75.648, 73.610],
    ["M9", 64.448, 57.610],
    ["M9", 64.448, 65.610],
    ["M9", 64.448, 73.610],
    ["M9", 125.648, 7.610],
    ["M9", 125.648, 15.610],
    ["M9", 125.648, 23.610],
    ["M9", 114.448, 7.610],
    ["M9", 114.448, 15.610],
    ["M9", 114.448, 23.610],
    ["M9", 125.648, 107.610],
    ["M9", 125.648, 115.610],
    ["M9", 125.648, 123.610],
    ["M9", 114.448, 107.610],
    ["M9", 114.448, 115.610],
    ["M9", 114.448, 123.610],
    ["M9", 175.648, 57.610],
    ["M9", 175.648, 65.610],
    ["M9", 175.648, 73.610],
    ["M9", 164.448, 57.610],
    ["M9", 164.448, 65.610],
    ["M9", 164.448, 73.610],
]
sources.VSS = [
    ["M9", 30.048, 57.610],
    ["M9", 30.048, 65.610],
    ["M9", 30.048, 73.610],
    ["M9", 20.448, 57.610],
    ["M9", 20.448, 65.610],
    ["M9", 20.448, 73.610],
    ["M9", 81.248, 7.610],
    ["M9", 81.248, 15.610],
    ["M9", 81.248, 23.610],
    ["M9", 70.048, 7.610],
    ["M9", 70.048, 15.610],
    ["M9", 70.048, 23.610],
    ["M9", 81.248, 107.610],
    ["M9", 81.248, 115.610],
    ["M9", 81.248, 123.610],
    ["M9", 70.048, 107.610],
    ["M9", 70.048, 115.610],
    ["M9", 70.048, 123.610],
    ["M9", 131.248, 57.610],
    ["M9", 131.248, 65.610],
    ["M9", 131.248, 73.610],
    ["M9", 120.048, 57.610],
    ["M9", 120.048, 65.610],
    ["M9", 120.048, 73.610],
    ["M9", 181.248, 7.610],
    ["M9", 181.248, 15.610],
    ["M9", 181.248, 23.610],
    ["M9", 170.048, 7.610],
    ["M9", 170.048, 15.610],
    ["M9", 170.048, 23.610],
    ["M9", 181.248, 107.610],
    ["M9", 181.248, 115.610],
    ["M9", 181.248, 123.610],
    ["M9", 170.048, 107.610],
    ["M9", 170.048, 115.610],
    ["M9", 170.048, 123.610],
]

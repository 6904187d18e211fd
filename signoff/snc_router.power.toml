# Written by flow/grid.tcl from the bump array of the power grid.
[power]
sources.VDD = [
    ["M9", 24.600, 7.070],
    ["M9", 24.600, 15.070],
    ["M9", 24.600, 23.070],
    ["M9", 15.000, 7.070],
    ["M9", 15.000, 15.070],
    ["M9", 15.000, 23.070],
    ["M9", 24.600, 107.070],
    ["M9", 24.600, 115.070],
    ["M9", 24.600, 123.070],
    ["M9", 15.000, 107.070],
    ["M9", 15.000, 115.070],
    ["M9", 15.000, 123.070],
    ["M9", 75.000, 57.070],
    ["M9", 75.000, 65.070],
    ["M9", 75.000, 73.070],
    ["M9", 63.800, 57.070],
    ["M9", 63.800, 65.070],
    ["M9", 63.800, 73.070],
    ["M9", 125.000, 7.070],
    ["M9", 125.000, 15.070],
    ["M9", 125.000, 23.070],
    ["M9", 113.800, 7.070],
    ["M9", 113.800, 15.070],
    ["M9", 113.800, 23.070],
    ["M9", 125.000, 107.070],
    ["M9", 125.000, 115.070],
    ["M9", 125.000, 123.070],
    ["M9", 113.800, 107.070],
    ["M9", 113.800, 115.070],
    ["M9", 113.800, 123.070],
    ["M9", 175.000, 57.070],
    ["M9", 175.000, 65.070],
    ["M9", 175.000, 73.070],
    ["M9", 163.800, 57.070],
    ["M9", 163.800, 65.070],
    ["M9", 163.800, 73.070],
]
sources.VSS = [
    ["M9", 29.400, 57.070],
    ["M9", 29.400, 65.070],
    ["M9", 29.400, 73.070],
    ["M9", 19.800, 57.070],
    ["M9", 19.800, 65.070],
    ["M9", 19.800, 73.070],
    ["M9", 80.600, 7.070],
    ["M9", 80.600, 15.070],
    ["M9", 80.600, 23.070],
    ["M9", 69.400, 7.070],
    ["M9", 69.400, 15.070],
    ["M9", 69.400, 23.070],
    ["M9", 80.600, 107.070],
    ["M9", 80.600, 115.070],
    ["M9", 80.600, 123.070],
    ["M9", 69.400, 107.070],
    ["M9", 69.400, 115.070],
    ["M9", 69.400, 123.070],
    ["M9", 130.600, 57.070],
    ["M9", 130.600, 65.070],
    ["M9", 130.600, 73.070],
    ["M9", 119.400, 57.070],
    ["M9", 119.400, 65.070],
    ["M9", 119.400, 73.070],
    ["M9", 180.600, 7.070],
    ["M9", 180.600, 15.070],
    ["M9", 180.600, 23.070],
    ["M9", 169.400, 7.070],
    ["M9", 169.400, 15.070],
    ["M9", 169.400, 23.070],
    ["M9", 180.600, 107.070],
    ["M9", 180.600, 115.070],
    ["M9", 180.600, 123.070],
    ["M9", 169.400, 107.070],
    ["M9", 169.400, 115.070],
    ["M9", 169.400, 123.070],
]

# Written by flow/grid.tcl from the bump array of the power grid.
[power]
sources.VDD = [
    ["M9", 24.384, 7.070],
    ["M9", 24.384, 15.070],
    ["M9", 24.384, 23.070],
    ["M9", 14.784, 7.070],
    ["M9", 14.784, 15.070],
    ["M9", 14.784, 23.070],
    ["M9", 24.384, 107.070],
    ["M9", 24.384, 115.070],
    ["M9", 24.384, 123.070],
    ["M9", 14.784, 107.070],
    ["M9", 14.784, 115.070],
    ["M9", 14.784, 123.070],
    ["M9", 74.784, 57.070],
    ["M9", 74.784, 65.070],
    ["M9", 74.784, 73.070],
    ["M9", 63.584, 57.070],
    ["M9", 63.584, 65.070],
    ["M9", 63.584, 73.070],
    ["M9", 124.784, 7.070],
    ["M9", 124.784, 15.070],
    ["M9", 124.784, 23.070],
    ["M9", 113.584, 7.070],
    ["M9", 113.584, 15.070],
    ["M9", 113.584, 23.070],
    ["M9", 124.784, 107.070],
    ["M9", 124.784, 115.070],
    ["M9", 124.784, 123.070],
    ["M9", 113.584, 107.070],
    ["M9", 113.584, 115.070],
    ["M9", 113.584, 123.070],
    ["M9", 174.784, 57.070],
    ["M9", 174.784, 65.070],
    ["M9", 174.784, 73.070],
    ["M9", 163.584, 57.070],
    ["M9", 163.584, 65.070],
    ["M9", 163.584, 73.070],
]
sources.VSS = [
    ["M9", 29.184, 57.070],
    ["M9", 29.184, 65.070],
    ["M9", 29.184, 73.070],
    ["M9", 19.584, 57.070],
    ["M9", 19.584, 65.070],
    ["M9", 19.584, 73.070],
    ["M9", 80.384, 7.070],
    ["M9", 80.384, 15.070],
    ["M9", 80.384, 23.070],
    ["M9", 69.184, 7.070],
    ["M9", 69.184, 15.070],
    ["M9", 69.184, 23.070],
    ["M9", 80.384, 107.070],
    ["M9", 80.384, 115.070],
    ["M9", 80.384, 123.070],
    ["M9", 69.184, 107.070],
    ["M9", 69.184, 115.070],
    ["M9", 69.184, 123.070],
    ["M9", 130.384, 57.070],
    ["M9", 130.384, 65.070],
    ["M9", 130.384, 73.070],
    ["M9", 119.184, 57.070],
    ["M9", 119.184, 65.070],
    ["M9", 119.184, 73.070],
    ["M9", 180.384, 7.070],
    ["M9", 180.384, 15.070],
    ["M9", 180.384, 23.070],
    ["M9", 169.184, 7.070],
    ["M9", 169.184, 15.070],
    ["M9", 169.184, 23.070],
    ["M9", 180.384, 107.070],
    ["M9", 180.384, 115.070],
    ["M9", 180.384, 123.070],
    ["M9", 169.184, 107.070],
    ["M9", 169.184, 115.070],
    ["M9", 169.184, 123.070],
]

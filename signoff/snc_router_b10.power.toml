# Written by flow/grid.tcl from the bump array of the power grid.
[power]
sources.VDD = [
    ["M9", 28.920, 10.040],
    ["M9", 28.920, 18.040],
    ["M9", 28.920, 26.040],
    ["M9", 19.320, 10.040],
    ["M9", 19.320, 18.040],
    ["M9", 19.320, 26.040],
    ["M9", 28.920, 110.040],
    ["M9", 28.920, 118.040],
    ["M9", 28.920, 126.040],
    ["M9", 19.320, 110.040],
    ["M9", 19.320, 118.040],
    ["M9", 19.320, 126.040],
    ["M9", 79.320, 60.040],
    ["M9", 79.320, 68.040],
    ["M9", 79.320, 76.040],
    ["M9", 68.120, 60.040],
    ["M9", 68.120, 68.040],
    ["M9", 68.120, 76.040],
    ["M9", 129.320, 10.040],
    ["M9", 129.320, 18.040],
    ["M9", 129.320, 26.040],
    ["M9", 118.120, 10.040],
    ["M9", 118.120, 18.040],
    ["M9", 118.120, 26.040],
    ["M9", 129.320, 110.040],
    ["M9", 129.320, 118.040],
    ["M9", 129.320, 126.040],
    ["M9", 118.120, 110.040],
    ["M9", 118.120, 118.040],
    ["M9", 118.120, 126.040],
    ["M9", 179.320, 60.040],
    ["M9", 179.320, 68.040],
    ["M9", 179.320, 76.040],
    ["M9", 168.120, 60.040],
    ["M9", 168.120, 68.040],
    ["M9", 168.120, 76.040],
]
sources.VSS = [
    ["M9", 33.720, 60.040],
    ["M9", 33.720, 68.040],
    ["M9", 33.720, 76.040],
    ["M9", 24.120, 60.040],
    ["M9", 24.120, 68.040],
    ["M9", 24.120, 76.040],
    ["M9", 84.920, 10.040],
    ["M9", 84.920, 18.040],
    ["M9", 84.920, 26.040],
    ["M9", 73.720, 10.040],
    ["M9", 73.720, 18.040],
    ["M9", 73.720, 26.040],
    ["M9", 84.920, 110.040],
    ["M9", 84.920, 118.040],
    ["M9", 84.920, 126.040],
    ["M9", 73.720, 110.040],
    ["M9", 73.720, 118.040],
    ["M9", 73.720, 126.040],
    ["M9", 134.920, 60.040],
    ["M9", 134.920, 68.040],
    ["M9", 134.920, 76.040],
    ["M9", 123.720, 60.040],
    ["M9", 123.720, 68.040],
    ["M9", 123.720, 76.040],
    ["M9", 184.920, 10.040],
    ["M9", 184.920, 18.040],
    ["M9", 184.920, 26.040],
    ["M9", 173.720, 10.040],
    ["M9", 173.720, 18.040],
    ["M9", 173.720, 26.040],
    ["M9", 184.920, 110.040],
    ["M9", 184.920, 118.040],
    ["M9", 184.920, 126.040],
    ["M9", 173.720, 110.040],
    ["M9", 173.720, 118.040],
    ["M9", 173.720, 126.040],
]

# Written by flow/grid.tcl from the bump array of the power grid.
[power]
sources.VDD = [
    ["M9", 21.792, 5.180],
    ["M9", 21.792, 13.180],
    ["M9", 21.792, 21.180],
    ["M9", 12.192, 5.180],
    ["M9", 12.192, 13.180],
    ["M9", 12.192, 21.180],
    ["M9", 21.792, 105.180],
    ["M9", 21.792, 113.180],
    ["M9", 21.792, 121.180],
    ["M9", 12.192, 105.180],
    ["M9", 12.192, 113.180],
    ["M9", 12.192, 121.180],
    ["M9", 72.192, 55.180],
    ["M9", 72.192, 63.180],
    ["M9", 72.192, 71.180],
    ["M9", 60.992, 55.180],
    ["M9", 60.992, 63.180],
    ["M9", 60.992, 71.180],
    ["M9", 122.192, 5.180],
    ["M9", 122.192, 13.180],
    ["M9", 122.192, 21.180],
    ["M9", 110.992, 5.180],
    ["M9", 110.992, 13.180],
    ["M9", 110.992, 21.180],
    ["M9", 122.192, 105.180],
    ["M9", 122.192, 113.180],
    ["M9", 122.192, 121.180],
    ["M9", 110.992, 105.180],
    ["M9", 110.992, 113.180],
    ["M9", 110.992, 121.180],
    ["M9", 172.192, 55.180],
    ["M9", 172.192, 63.180],
    ["M9", 172.192, 71.180],
    ["M9", 160.992, 55.180],
    ["M9", 160.992, 63.180],
    ["M9", 160.992, 71.180],
]
sources.VSS = [
    ["M9", 26.592, 55.180],
    ["M9", 26.592, 63.180],
    ["M9", 26.592, 71.180],
    ["M9", 16.992, 55.180],
    ["M9", 16.992, 63.180],
    ["M9", 16.992, 71.180],
    ["M9", 77.792, 5.180],
    ["M9", 77.792, 13.180],
    ["M9", 77.792, 21.180],
    ["M9", 66.592, 5.180],
    ["M9", 66.592, 13.180],
    ["M9", 66.592, 21.180],
    ["M9", 77.792, 105.180],
    ["M9", 77.792, 113.180],
    ["M9", 77.792, 121.180],
    ["M9", 66.592, 105.180],
    ["M9", 66.592, 113.180],
    ["M9", 66.592, 121.180],
    ["M9", 127.792, 55.180],
    ["M9", 127.792, 63.180],
    ["M9", 127.792, 71.180],
    ["M9", 116.592, 55.180],
    ["M9", 116.592, 63.180],
    ["M9", 116.592, 71.180],
    ["M9", 177.792, 5.180],
    ["M9", 177.792, 13.180],
    ["M9", 177.792, 21.180],
    ["M9", 166.592, 5.180],
    ["M9", 166.592, 13.180],
    ["M9", 166.592, 21.180],
    ["M9", 177.792, 105.180],
    ["M9", 177.792, 113.180],
    ["M9", 177.792, 121.180],
    ["M9", 166.592, 105.180],
    ["M9", 166.592, 113.180],
    ["M9", 166.592, 121.180],
]

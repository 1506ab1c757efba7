# Bump feed points, BANKS = 2
# Written by scripts/bump_sources.py 2 from the bump array of the
# specification (Power grid) and the M9 straps of flow/settings.tcl. A
# 16 um pad feeds every M9 strap of its net that lies under it, at three
# points 6 um apart.
[power]
sources.VDD = [
    ["M9", 12.557, 9], ["M9", 12.557, 15], ["M9", 12.557, 21], ["M9", 19.307, 9],
    ["M9", 19.307, 15], ["M9", 19.307, 21], ["M9", 26.057, 9], ["M9", 26.057, 15],
    ["M9", 26.057, 21], ["M9", 12.557, 59], ["M9", 12.557, 65], ["M9", 12.557, 71],
    ["M9", 19.307, 59], ["M9", 19.307, 65], ["M9", 19.307, 71], ["M9", 26.057, 59],
    ["M9", 26.057, 65], ["M9", 26.057, 71], ["M9", 12.557, 109], ["M9", 12.557, 115],
    ["M9", 12.557, 121], ["M9", 19.307, 109], ["M9", 19.307, 115], ["M9", 19.307, 121],
    ["M9", 26.057, 109], ["M9", 26.057, 115], ["M9", 26.057, 121], ["M9", 66.557, 9],
    ["M9", 66.557, 15], ["M9", 66.557, 21], ["M9", 73.307, 9], ["M9", 73.307, 15],
    ["M9", 73.307, 21], ["M9", 80.057, 9], ["M9", 80.057, 15], ["M9", 80.057, 21],
    ["M9", 66.557, 59], ["M9", 66.557, 65], ["M9", 66.557, 71], ["M9", 73.307, 59],
    ["M9", 73.307, 65], ["M9", 73.307, 71], ["M9", 80.057, 59], ["M9", 80.057, 65],
    ["M9", 80.057, 71], ["M9", 66.557, 109], ["M9", 66.557, 115], ["M9", 66.557, 121],
    ["M9", 73.307, 109], ["M9", 73.307, 115], ["M9", 73.307, 121], ["M9", 80.057, 109],
    ["M9", 80.057, 115], ["M9", 80.057, 121], ["M9", 120.557, 9], ["M9", 120.557, 15],
    ["M9", 120.557, 21], ["M9", 127.307, 9], ["M9", 127.307, 15], ["M9", 127.307, 21],
    ["M9", 134.057, 9], ["M9", 134.057, 15], ["M9", 134.057, 21], ["M9", 120.557, 59],
    ["M9", 120.557, 65], ["M9", 120.557, 71], ["M9", 127.307, 59], ["M9", 127.307, 65],
    ["M9", 127.307, 71], ["M9", 134.057, 59], ["M9", 134.057, 65], ["M9", 134.057, 71],
    ["M9", 120.557, 115], ["M9", 120.557, 121], ["M9", 127.307, 115], ["M9", 127.307, 121],
    ["M9", 134.057, 109], ["M9", 134.057, 115], ["M9", 134.057, 121], ["M9", 174.557, 9],
    ["M9", 174.557, 15], ["M9", 174.557, 21], ["M9", 181.307, 9], ["M9", 181.307, 15],
    ["M9", 181.307, 21], ["M9", 188.057, 9], ["M9", 188.057, 15], ["M9", 188.057, 21],
    ["M9", 174.557, 59], ["M9", 174.557, 65], ["M9", 174.557, 71], ["M9", 181.307, 59],
    ["M9", 181.307, 65], ["M9", 181.307, 71], ["M9", 188.057, 59], ["M9", 188.057, 65],
    ["M9", 188.057, 71], ["M9", 174.557, 109], ["M9", 174.557, 115], ["M9", 174.557, 121],
    ["M9", 181.307, 109], ["M9", 181.307, 115], ["M9", 181.307, 121], ["M9", 188.057, 109],
    ["M9", 188.057, 115], ["M9", 188.057, 121], ["M9", 228.557, 9], ["M9", 228.557, 15],
    ["M9", 228.557, 21], ["M9", 235.307, 9], ["M9", 235.307, 15], ["M9", 235.307, 21],
    ["M9", 228.557, 59], ["M9", 228.557, 65], ["M9", 228.557, 71], ["M9", 235.307, 59],
    ["M9", 235.307, 65], ["M9", 235.307, 71], ["M9", 228.557, 109], ["M9", 228.557, 115],
    ["M9", 228.557, 121], ["M9", 235.307, 109], ["M9", 235.307, 115], ["M9", 235.307, 121],
]
sources.VSS = [
    ["M9", 15.932, 34], ["M9", 15.932, 40], ["M9", 15.932, 46], ["M9", 22.682, 34],
    ["M9", 22.682, 40], ["M9", 22.682, 46], ["M9", 15.932, 84], ["M9", 15.932, 90],
    ["M9", 15.932, 96], ["M9", 22.682, 84], ["M9", 22.682, 90], ["M9", 22.682, 96],
    ["M9", 15.932, 134], ["M9", 15.932, 140], ["M9", 15.932, 146], ["M9", 22.682, 134],
    ["M9", 22.682, 140], ["M9", 22.682, 146], ["M9", 69.932, 34], ["M9", 69.932, 40],
    ["M9", 69.932, 46], ["M9", 76.682, 34], ["M9", 76.682, 40], ["M9", 76.682, 46],
    ["M9", 69.932, 84], ["M9", 69.932, 90], ["M9", 69.932, 96], ["M9", 76.682, 84],
    ["M9", 76.682, 90], ["M9", 76.682, 96], ["M9", 69.932, 134], ["M9", 69.932, 140],
    ["M9", 69.932, 146], ["M9", 76.682, 134], ["M9", 76.682, 140], ["M9", 76.682, 146],
    ["M9", 123.932, 34], ["M9", 123.932, 40], ["M9", 123.932, 46], ["M9", 130.682, 34],
    ["M9", 130.682, 40], ["M9", 130.682, 46], ["M9", 123.932, 84], ["M9", 130.682, 84],
    ["M9", 123.932, 134], ["M9", 123.932, 140], ["M9", 123.932, 146], ["M9", 130.682, 134],
    ["M9", 130.682, 140], ["M9", 130.682, 146], ["M9", 177.932, 34], ["M9", 177.932, 40],
    ["M9", 177.932, 46], ["M9", 184.682, 34], ["M9", 184.682, 40], ["M9", 184.682, 46],
    ["M9", 177.932, 84], ["M9", 177.932, 90], ["M9", 177.932, 96], ["M9", 184.682, 84],
    ["M9", 184.682, 90], ["M9", 184.682, 96], ["M9", 177.932, 134], ["M9", 177.932, 140],
    ["M9", 177.932, 146], ["M9", 184.682, 134], ["M9", 184.682, 140], ["M9", 184.682, 146],
    ["M9", 231.932, 34], ["M9", 231.932, 40], ["M9", 231.932, 46], ["M9", 231.932, 84],
    ["M9", 231.932, 90], ["M9", 231.932, 96], ["M9", 231.932, 134], ["M9", 231.932, 140],
    ["M9", 231.932, 146],
]

# ------------------------------------------------------------------------------
# csf_g11.power.toml
# Supply feed points under the bumps, generated
# ------------------------------------------------------------------------------

# Written by flow/bumps.tcl from the finished layout: 9 VDD and 8 VSS bumps,
# 50.0 um pitch for each rail, 16.0 um pads on the M9 straps.

[power.sources]
VDD = [
    ["M9", 37.280, 3.071],
    ["M9", 37.280, 7.071],
    ["M9", 37.280, 11.071],
    ["M9", 37.280, 15.071],
    ["M9", 30.880, 3.071],
    ["M9", 30.880, 7.071],
    ["M9", 30.880, 11.071],
    ["M9", 30.880, 15.071],
    ["M9", 37.280, 51.780],
    ["M9", 37.280, 55.780],
    ["M9", 37.280, 59.780],
    ["M9", 37.280, 63.780],
    ["M9", 30.880, 51.780],
    ["M9", 30.880, 55.780],
    ["M9", 30.880, 59.780],
    ["M9", 30.880, 63.780],
    ["M9", 37.280, 101.780],
    ["M9", 37.280, 105.780],
    ["M9", 37.280, 109.780],
    ["M9", 37.280, 113.780],
    ["M9", 30.880, 101.780],
    ["M9", 30.880, 105.780],
    ["M9", 30.880, 109.780],
    ["M9", 30.880, 113.780],
    ["M9", 88.480, 3.071],
    ["M9", 88.480, 7.071],
    ["M9", 88.480, 11.071],
    ["M9", 88.480, 15.071],
    ["M9", 82.080, 3.071],
    ["M9", 82.080, 7.071],
    ["M9", 82.080, 11.071],
    ["M9", 82.080, 15.071],
    ["M9", 88.480, 51.780],
    ["M9", 88.480, 55.780],
    ["M9", 88.480, 59.780],
    ["M9", 88.480, 63.780],
    ["M9", 82.080, 51.780],
    ["M9", 82.080, 55.780],
    ["M9", 82.080, 59.780],
    ["M9", 82.080, 63.780],
    ["M9", 88.480, 101.780],
    ["M9", 88.480, 105.780],
    ["M9", 88.480, 109.780],
    ["M9", 88.480, 113.780],
    ["M9", 82.080, 101.780],
    ["M9", 82.080, 105.780],
    ["M9", 82.080, 109.780],
    ["M9", 82.080, 113.780],
    ["M9", 139.680, 3.071],
    ["M9", 139.680, 7.071],
    ["M9", 139.680, 11.071],
    ["M9", 139.680, 15.071],
    ["M9", 133.280, 3.071],
    ["M9", 133.280, 7.071],
    ["M9", 133.280, 11.071],
    ["M9", 133.280, 15.071],
    ["M9", 139.680, 51.780],
    ["M9", 139.680, 55.780],
    ["M9", 139.680, 59.780],
    ["M9", 139.680, 63.780],
    ["M9", 133.280, 51.780],
    ["M9", 133.280, 55.780],
    ["M9", 133.280, 59.780],
    ["M9", 133.280, 63.780],
    ["M9", 139.680, 101.780],
    ["M9", 139.680, 105.780],
    ["M9", 139.680, 109.780],
    ["M9", 139.680, 113.780],
    ["M9", 133.280, 101.780],
    ["M9", 133.280, 105.780],
    ["M9", 133.280, 109.780],
    ["M9", 133.280, 113.780],
]
VSS = [
    ["M9", 14.880, 26.780],
    ["M9", 14.880, 30.780],
    ["M9", 14.880, 34.780],
    ["M9", 14.880, 38.780],
    ["M9", 8.480, 26.780],
    ["M9", 8.480, 30.780],
    ["M9", 8.480, 34.780],
    ["M9", 8.480, 38.780],
    ["M9", 14.880, 76.780],
    ["M9", 14.880, 80.780],
    ["M9", 14.880, 84.780],
    ["M9", 14.880, 88.780],
    ["M9", 8.480, 76.780],
    ["M9", 8.480, 80.780],
    ["M9", 8.480, 84.780],
    ["M9", 8.480, 88.780],
    ["M9", 66.080, 26.780],
    ["M9", 66.080, 30.780],
    ["M9", 66.080, 34.780],
    ["M9", 66.080, 38.780],
    ["M9", 59.680, 26.780],
    ["M9", 59.680, 30.780],
    ["M9", 59.680, 34.780],
    ["M9", 59.680, 38.780],
    ["M9", 53.280, 26.780],
    ["M9", 53.280, 30.780],
    ["M9", 53.280, 34.780],
    ["M9", 53.280, 38.780],
    ["M9", 66.080, 76.780],
    ["M9", 66.080, 80.780],
    ["M9", 66.080, 84.780],
    ["M9", 66.080, 88.780],
    ["M9", 59.680, 76.780],
    ["M9", 59.680, 80.780],
    ["M9", 59.680, 84.780],
    ["M9", 59.680, 88.780],
    ["M9", 53.280, 76.780],
    ["M9", 53.280, 80.780],
    ["M9", 53.280, 84.780],
    ["M9", 53.280, 88.780],
    ["M9", 117.280, 26.780],
    ["M9", 117.280, 30.780],
    ["M9", 117.280, 34.780],
    ["M9", 117.280, 38.780],
    ["M9", 110.880, 26.780],
    ["M9", 110.880, 30.780],
    ["M9", 110.880, 34.780],
    ["M9", 110.880, 38.780],
    ["M9", 104.480, 26.780],
    ["M9", 104.480, 30.780],
    ["M9", 104.480, 34.780],
    ["M9", 104.480, 38.780],
    ["M9", 117.280, 76.780],
    ["M9", 117.280, 80.780],
    ["M9", 117.280, 84.780],
    ["M9", 117.280, 88.780],
    ["M9", 110.880, 76.780],
    ["M9", 110.880, 80.780],
    ["M9", 110.880, 84.780],
    ["M9", 110.880, 88.780],
    ["M9", 104.480, 76.780],
    ["M9", 104.480, 80.780],
    ["M9", 104.480, 84.780],
    ["M9", 104.480, 88.780],
    ["M9", 162.080, 26.780],
    ["M9", 162.080, 30.780],
    ["M9", 162.080, 34.780],
    ["M9", 162.080, 38.780],
    ["M9", 155.680, 26.780],
    ["M9", 155.680, 30.780],
    ["M9", 155.680, 34.780],
    ["M9", 155.680, 38.780],
    ["M9", 162.080, 76.780],
    ["M9", 162.080, 80.780],
    ["M9", 162.080, 84.780],
    ["M9", 162.080, 88.780],
    ["M9", 155.680, 76.780],
    ["M9", 155.680, 80.780],
    ["M9", 155.680, 84.780],
    ["M9", 155.680, 88.780],
]

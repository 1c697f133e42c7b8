# ------------------------------------------------------------------------------
# csf_c3.power.toml
# Supply feed points under the bumps, generated
# ------------------------------------------------------------------------------

# Written by flow/bumps.tcl from the finished layout: 9 VDD and 8 VSS bumps,
# 50.0 um pitch for each rail, 16.0 um pads on the M9 straps.

[power.sources]
VDD = [
    ["M9", 30.880, 3.071],
    ["M9", 30.880, 7.071],
    ["M9", 24.480, 3.071],
    ["M9", 24.480, 7.071],
    ["M9", 30.880, 45.300],
    ["M9", 30.880, 49.300],
    ["M9", 30.880, 53.300],
    ["M9", 30.880, 57.300],
    ["M9", 24.480, 45.300],
    ["M9", 24.480, 49.300],
    ["M9", 24.480, 53.300],
    ["M9", 24.480, 57.300],
    ["M9", 30.880, 95.300],
    ["M9", 30.880, 99.300],
    ["M9", 24.480, 95.300],
    ["M9", 24.480, 99.300],
    ["M9", 82.080, 3.071],
    ["M9", 82.080, 7.071],
    ["M9", 75.680, 3.071],
    ["M9", 75.680, 7.071],
    ["M9", 69.280, 3.071],
    ["M9", 69.280, 7.071],
    ["M9", 82.080, 45.300],
    ["M9", 82.080, 49.300],
    ["M9", 82.080, 53.300],
    ["M9", 82.080, 57.300],
    ["M9", 75.680, 45.300],
    ["M9", 75.680, 49.300],
    ["M9", 75.680, 53.300],
    ["M9", 75.680, 57.300],
    ["M9", 69.280, 45.300],
    ["M9", 69.280, 49.300],
    ["M9", 69.280, 53.300],
    ["M9", 69.280, 57.300],
    ["M9", 82.080, 95.300],
    ["M9", 82.080, 99.300],
    ["M9", 75.680, 95.300],
    ["M9", 75.680, 99.300],
    ["M9", 69.280, 95.300],
    ["M9", 69.280, 99.300],
    ["M9", 133.280, 3.071],
    ["M9", 133.280, 7.071],
    ["M9", 126.880, 3.071],
    ["M9", 126.880, 7.071],
    ["M9", 120.480, 3.071],
    ["M9", 120.480, 7.071],
    ["M9", 133.280, 45.300],
    ["M9", 133.280, 49.300],
    ["M9", 133.280, 53.300],
    ["M9", 133.280, 57.300],
    ["M9", 126.880, 45.300],
    ["M9", 126.880, 49.300],
    ["M9", 126.880, 53.300],
    ["M9", 126.880, 57.300],
    ["M9", 120.480, 45.300],
    ["M9", 120.480, 49.300],
    ["M9", 120.480, 53.300],
    ["M9", 120.480, 57.300],
    ["M9", 133.280, 95.300],
    ["M9", 133.280, 99.300],
    ["M9", 126.880, 95.300],
    ["M9", 126.880, 99.300],
    ["M9", 120.480, 95.300],
    ["M9", 120.480, 99.300],
]
VSS = [
    ["M9", 8.480, 20.300],
    ["M9", 8.480, 24.300],
    ["M9", 8.480, 28.300],
    ["M9", 8.480, 32.300],
    ["M9", 2.080, 20.300],
    ["M9", 2.080, 24.300],
    ["M9", 2.080, 28.300],
    ["M9", 2.080, 32.300],
    ["M9", 8.480, 70.300],
    ["M9", 8.480, 74.300],
    ["M9", 8.480, 78.300],
    ["M9", 8.480, 82.300],
    ["M9", 2.080, 70.300],
    ["M9", 2.080, 74.300],
    ["M9", 2.080, 78.300],
    ["M9", 2.080, 82.300],
    ["M9", 59.680, 20.300],
    ["M9", 59.680, 24.300],
    ["M9", 59.680, 28.300],
    ["M9", 59.680, 32.300],
    ["M9", 53.280, 20.300],
    ["M9", 53.280, 24.300],
    ["M9", 53.280, 28.300],
    ["M9", 53.280, 32.300],
    ["M9", 46.880, 20.300],
    ["M9", 46.880, 24.300],
    ["M9", 46.880, 28.300],
    ["M9", 46.880, 32.300],
    ["M9", 59.680, 70.300],
    ["M9", 59.680, 74.300],
    ["M9", 59.680, 78.300],
    ["M9", 59.680, 82.300],
    ["M9", 53.280, 70.300],
    ["M9", 53.280, 74.300],
    ["M9", 53.280, 78.300],
    ["M9", 53.280, 82.300],
    ["M9", 46.880, 70.300],
    ["M9", 46.880, 74.300],
    ["M9", 46.880, 78.300],
    ["M9", 46.880, 82.300],
    ["M9", 104.480, 20.300],
    ["M9", 104.480, 24.300],
    ["M9", 104.480, 28.300],
    ["M9", 104.480, 32.300],
    ["M9", 98.080, 20.300],
    ["M9", 98.080, 24.300],
    ["M9", 98.080, 28.300],
    ["M9", 98.080, 32.300],
    ["M9", 104.480, 70.300],
    ["M9", 104.480, 74.300],
    ["M9", 104.480, 78.300],
    ["M9", 104.480, 82.300],
    ["M9", 98.080, 70.300],
    ["M9", 98.080, 74.300],
    ["M9", 98.080, 78.300],
    ["M9", 98.080, 82.300],
    ["M9", 149.280, 20.300],
    ["M9", 149.280, 24.300],
    ["M9", 149.280, 28.300],
    ["M9", 149.280, 32.300],
    ["M9", 149.280, 70.300],
    ["M9", 149.280, 74.300],
    ["M9", 149.280, 78.300],
    ["M9", 149.280, 82.300],
]

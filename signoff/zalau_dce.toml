include = "signoff/zalau_dce.limits.toml"
design = "design.json"

# The database checked is the final one; "-D stage=5_1_global_route" looks at an earlier stage of the same run.
[vars]
stage = "6_final"

[files]
synth = "build/zalau_dce/1_synth.v"
odb = "build/zalau_dce/$stage.odb"
gds = "build/zalau_dce/6_final.gds"

# The drop run's feed points model the receiver's bumps: a 50 um lattice for each rail, the VSS lattice moved by
# 25 um in x and y from the VDD one, both point-symmetric about the die centre, with a 16 um pad at each bump joined
# to every M9 strap of its rail under it (doc/integration.rst, Power). Generated: printed by scripts/bump_points.tcl
# from build/zalau_dce/2_5_pdn.odb on the 191.592 x 127.710 um die (12 bumps and 250 points for each rail).
[power]
sources.VDD = [
    ["M9", 37.280, 1.899],
    ["M9", 37.280, 3.556],
    ["M9", 37.280, 5.213],
    ["M9", 37.280, 6.870],
    ["M9", 37.280, 8.527],
    ["M9", 30.880, 1.899],
    ["M9", 30.880, 3.556],
    ["M9", 30.880, 5.213],
    ["M9", 30.880, 6.870],
    ["M9", 30.880, 8.527],
    ["M9", 37.280, 44.155],
    ["M9", 37.280, 45.755],
    ["M9", 37.280, 47.355],
    ["M9", 37.280, 48.955],
    ["M9", 37.280, 50.555],
    ["M9", 37.280, 52.155],
    ["M9", 37.280, 53.755],
    ["M9", 37.280, 55.355],
    ["M9", 37.280, 56.955],
    ["M9", 37.280, 58.555],
    ["M9", 30.880, 44.155],
    ["M9", 30.880, 45.755],
    ["M9", 30.880, 47.355],
    ["M9", 30.880, 48.955],
    ["M9", 30.880, 50.555],
    ["M9", 30.880, 52.155],
    ["M9", 30.880, 53.755],
    ["M9", 30.880, 55.355],
    ["M9", 30.880, 56.955],
    ["M9", 30.880, 58.555],
    ["M9", 37.280, 94.155],
    ["M9", 37.280, 95.755],
    ["M9", 37.280, 97.355],
    ["M9", 37.280, 98.955],
    ["M9", 37.280, 100.555],
    ["M9", 37.280, 102.155],
    ["M9", 37.280, 103.755],
    ["M9", 37.280, 105.355],
    ["M9", 37.280, 106.955],
    ["M9", 37.280, 108.555],
    ["M9", 30.880, 94.155],
    ["M9", 30.880, 95.755],
    ["M9", 30.880, 97.355],
    ["M9", 30.880, 98.955],
    ["M9", 30.880, 100.555],
    ["M9", 30.880, 102.155],
    ["M9", 30.880, 103.755],
    ["M9", 30.880, 105.355],
    ["M9", 30.880, 106.955],
    ["M9", 30.880, 108.555],
    ["M9", 88.480, 1.899],
    ["M9", 88.480, 3.556],
    ["M9", 88.480, 5.213],
    ["M9", 88.480, 6.870],
    ["M9", 88.480, 8.527],
    ["M9", 82.080, 1.899],
    ["M9", 82.080, 3.556],
    ["M9", 82.080, 5.213],
    ["M9", 82.080, 6.870],
    ["M9", 82.080, 8.527],
    ["M9", 75.680, 1.899],
    ["M9", 75.680, 3.556],
    ["M9", 75.680, 5.213],
    ["M9", 75.680, 6.870],
    ["M9", 75.680, 8.527],
    ["M9", 88.480, 44.155],
    ["M9", 88.480, 45.755],
    ["M9", 88.480, 47.355],
    ["M9", 88.480, 48.955],
    ["M9", 88.480, 50.555],
    ["M9", 88.480, 52.155],
    ["M9", 88.480, 53.755],
    ["M9", 88.480, 55.355],
    ["M9", 88.480, 56.955],
    ["M9", 88.480, 58.555],
    ["M9", 82.080, 44.155],
    ["M9", 82.080, 45.755],
    ["M9", 82.080, 47.355],
    ["M9", 82.080, 48.955],
    ["M9", 82.080, 50.555],
    ["M9", 82.080, 52.155],
    ["M9", 82.080, 53.755],
    ["M9", 82.080, 55.355],
    ["M9", 82.080, 56.955],
    ["M9", 82.080, 58.555],
    ["M9", 75.680, 44.155],
    ["M9", 75.680, 45.755],
    ["M9", 75.680, 47.355],
    ["M9", 75.680, 48.955],
    ["M9", 75.680, 50.555],
    ["M9", 75.680, 52.155],
    ["M9", 75.680, 53.755],
    ["M9", 75.680, 55.355],
    ["M9", 75.680, 56.955],
    ["M9", 75.680, 58.555],
    ["M9", 88.480, 94.155],
    ["M9", 88.480, 95.755],
    ["M9", 88.480, 97.355],
    ["M9", 88.480, 98.955],
    ["M9", 88.480, 100.555],
    ["M9", 88.480, 102.155],
    ["M9", 88.480, 103.755],
    ["M9", 88.480, 105.355],
    ["M9", 88.480, 106.955],
    ["M9", 88.480, 108.555],
    ["M9", 82.080, 94.155],
    ["M9", 82.080, 95.755],
    ["M9", 82.080, 97.355],
    ["M9", 82.080, 98.955],
    ["M9", 82.080, 100.555],
    ["M9", 82.080, 102.155],
    ["M9", 82.080, 103.755],
    ["M9", 82.080, 105.355],
    ["M9", 82.080, 106.955],
    ["M9", 82.080, 108.555],
    ["M9", 75.680, 94.155],
    ["M9", 75.680, 95.755],
    ["M9", 75.680, 97.355],
    ["M9", 75.680, 98.955],
    ["M9", 75.680, 100.555],
    ["M9", 75.680, 102.155],
    ["M9", 75.680, 103.755],
    ["M9", 75.680, 105.355],
    ["M9", 75.680, 106.955],
    ["M9", 75.680, 108.555],
    ["M9", 139.680, 1.899],
    ["M9", 139.680, 3.556],
    ["M9", 139.680, 5.213],
    ["M9", 139.680, 6.870],
    ["M9", 139.680, 8.527],
    ["M9", 133.280, 1.899],
    ["M9", 133.280, 3.556],
    ["M9", 133.280, 5.213],
    ["M9", 133.280, 6.870],
    ["M9", 133.280, 8.527],
    ["M9", 126.880, 1.899],
    ["M9", 126.880, 3.556],
    ["M9", 126.880, 5.213],
    ["M9", 126.880, 6.870],
    ["M9", 126.880, 8.527],
    ["M9", 139.680, 44.155],
    ["M9", 139.680, 45.755],
    ["M9", 139.680, 47.355],
    ["M9", 139.680, 48.955],
    ["M9", 139.680, 50.555],
    ["M9", 139.680, 52.155],
    ["M9", 139.680, 53.755],
    ["M9", 139.680, 55.355],
    ["M9", 139.680, 56.955],
    ["M9", 139.680, 58.555],
    ["M9", 133.280, 44.155],
    ["M9", 133.280, 45.755],
    ["M9", 133.280, 47.355],
    ["M9", 133.280, 48.955],
    ["M9", 133.280, 50.555],
    ["M9", 133.280, 52.155],
    ["M9", 133.280, 53.755],
    ["M9", 133.280, 55.355],
    ["M9", 133.280, 56.955],
    ["M9", 133.280, 58.555],
    ["M9", 126.880, 44.155],
    ["M9", 126.880, 45.755],
    ["M9", 126.880, 47.355],
    ["M9", 126.880, 48.955],
    ["M9", 126.880, 50.555],
    ["M9", 126.880, 52.155],
    ["M9", 126.880, 53.755],
    ["M9", 126.880, 55.355],
    ["M9", 126.880, 56.955],
    ["M9", 126.880, 58.555],
    ["M9", 139.680, 94.155],
    ["M9", 139.680, 95.755],
    ["M9", 139.680, 97.355],
    ["M9", 139.680, 98.955],
    ["M9", 139.680, 100.555],
    ["M9", 139.680, 102.155],
    ["M9", 139.680, 103.755],
    ["M9", 139.680, 105.355],
    ["M9", 139.680, 106.955],
    ["M9", 139.680, 108.555],
    ["M9", 133.280, 94.155],
    ["M9", 133.280, 95.755],
    ["M9", 133.280, 97.355],
    ["M9", 133.280, 98.955],
    ["M9", 133.280, 100.555],
    ["M9", 133.280, 102.155],
    ["M9", 133.280, 103.755],
    ["M9", 133.280, 105.355],
    ["M9", 133.280, 106.955],
    ["M9", 133.280, 108.555],
    ["M9", 126.880, 94.155],
    ["M9", 126.880, 95.755],
    ["M9", 126.880, 97.355],
    ["M9", 126.880, 98.955],
    ["M9", 126.880, 100.555],
    ["M9", 126.880, 102.155],
    ["M9", 126.880, 103.755],
    ["M9", 126.880, 105.355],
    ["M9", 126.880, 106.955],
    ["M9", 126.880, 108.555],
    ["M9", 184.480, 1.899],
    ["M9", 184.480, 3.556],
    ["M9", 184.480, 5.213],
    ["M9", 184.480, 6.870],
    ["M9", 184.480, 8.527],
    ["M9", 178.080, 1.899],
    ["M9", 178.080, 3.556],
    ["M9", 178.080, 5.213],
    ["M9", 178.080, 6.870],
    ["M9", 178.080, 8.527],
    ["M9", 184.480, 44.155],
    ["M9", 184.480, 45.755],
    ["M9", 184.480, 47.355],
    ["M9", 184.480, 48.955],
    ["M9", 184.480, 50.555],
    ["M9", 184.480, 52.155],
    ["M9", 184.480, 53.755],
    ["M9", 184.480, 55.355],
    ["M9", 184.480, 56.955],
    ["M9", 184.480, 58.555],
    ["M9", 178.080, 44.155],
    ["M9", 178.080, 45.755],
    ["M9", 178.080, 47.355],
    ["M9", 178.080, 48.955],
    ["M9", 178.080, 50.555],
    ["M9", 178.080, 52.155],
    ["M9", 178.080, 53.755],
    ["M9", 178.080, 55.355],
    ["M9", 178.080, 56.955],
    ["M9", 178.080, 58.555],
    ["M9", 184.480, 94.155],
    ["M9", 184.480, 95.755],
    ["M9", 184.480, 97.355],
    ["M9", 184.480, 98.955],
    ["M9", 184.480, 100.555],
    ["M9", 184.480, 102.155],
    ["M9", 184.480, 103.755],
    ["M9", 184.480, 105.355],
    ["M9", 184.480, 106.955],
    ["M9", 184.480, 108.555],
    ["M9", 178.080, 94.155],
    ["M9", 178.080, 95.755],
    ["M9", 178.080, 97.355],
    ["M9", 178.080, 98.955],
    ["M9", 178.080, 100.555],
    ["M9", 178.080, 102.155],
    ["M9", 178.080, 103.755],
    ["M9", 178.080, 105.355],
    ["M9", 178.080, 106.955],
    ["M9", 178.080, 108.555],
]
sources.VSS = [
    ["M9", 14.880, 19.155],
    ["M9", 14.880, 20.755],
    ["M9", 14.880, 22.355],
    ["M9", 14.880, 23.955],
    ["M9", 14.880, 25.555],
    ["M9", 14.880, 27.155],
    ["M9", 14.880, 28.755],
    ["M9", 14.880, 30.355],
    ["M9", 14.880, 31.955],
    ["M9", 14.880, 33.555],
    ["M9", 8.480, 19.155],
    ["M9", 8.480, 20.755],
    ["M9", 8.480, 22.355],
    ["M9", 8.480, 23.955],
    ["M9", 8.480, 25.555],
    ["M9", 8.480, 27.155],
    ["M9", 8.480, 28.755],
    ["M9", 8.480, 30.355],
    ["M9", 8.480, 31.955],
    ["M9", 8.480, 33.555],
    ["M9", 2.080, 19.155],
    ["M9", 2.080, 20.755],
    ["M9", 2.080, 22.355],
    ["M9", 2.080, 23.955],
    ["M9", 2.080, 25.555],
    ["M9", 2.080, 27.155],
    ["M9", 2.080, 28.755],
    ["M9", 2.080, 30.355],
    ["M9", 2.080, 31.955],
    ["M9", 2.080, 33.555],
    ["M9", 14.880, 69.155],
    ["M9", 14.880, 70.755],
    ["M9", 14.880, 72.355],
    ["M9", 14.880, 73.955],
    ["M9", 14.880, 75.555],
    ["M9", 14.880, 77.155],
    ["M9", 14.880, 78.755],
    ["M9", 14.880, 80.355],
    ["M9", 14.880, 81.955],
    ["M9", 14.880, 83.555],
    ["M9", 8.480, 69.155],
    ["M9", 8.480, 70.755],
    ["M9", 8.480, 72.355],
    ["M9", 8.480, 73.955],
    ["M9", 8.480, 75.555],
    ["M9", 8.480, 77.155],
    ["M9", 8.480, 78.755],
    ["M9", 8.480, 80.355],
    ["M9", 8.480, 81.955],
    ["M9", 8.480, 83.555],
    ["M9", 2.080, 69.155],
    ["M9", 2.080, 70.755],
    ["M9", 2.080, 72.355],
    ["M9", 2.080, 73.955],
    ["M9", 2.080, 75.555],
    ["M9", 2.080, 77.155],
    ["M9", 2.080, 78.755],
    ["M9", 2.080, 80.355],
    ["M9", 2.080, 81.955],
    ["M9", 2.080, 83.555],
    ["M9", 14.880, 119.183],
    ["M9", 14.880, 120.840],
    ["M9", 14.880, 122.497],
    ["M9", 14.880, 124.154],
    ["M9", 14.880, 125.811],
    ["M9", 8.480, 119.183],
    ["M9", 8.480, 120.840],
    ["M9", 8.480, 122.497],
    ["M9", 8.480, 124.154],
    ["M9", 8.480, 125.811],
    ["M9", 2.080, 119.183],
    ["M9", 2.080, 120.840],
    ["M9", 2.080, 122.497],
    ["M9", 2.080, 124.154],
    ["M9", 2.080, 125.811],
    ["M9", 66.080, 19.155],
    ["M9", 66.080, 20.755],
    ["M9", 66.080, 22.355],
    ["M9", 66.080, 23.955],
    ["M9", 66.080, 25.555],
    ["M9", 66.080, 27.155],
    ["M9", 66.080, 28.755],
    ["M9", 66.080, 30.355],
    ["M9", 66.080, 31.955],
    ["M9", 66.080, 33.555],
    ["M9", 59.680, 19.155],
    ["M9", 59.680, 20.755],
    ["M9", 59.680, 22.355],
    ["M9", 59.680, 23.955],
    ["M9", 59.680, 25.555],
    ["M9", 59.680, 27.155],
    ["M9", 59.680, 28.755],
    ["M9", 59.680, 30.355],
    ["M9", 59.680, 31.955],
    ["M9", 59.680, 33.555],
    ["M9", 53.280, 19.155],
    ["M9", 53.280, 20.755],
    ["M9", 53.280, 22.355],
    ["M9", 53.280, 23.955],
    ["M9", 53.280, 25.555],
    ["M9", 53.280, 27.155],
    ["M9", 53.280, 28.755],
    ["M9", 53.280, 30.355],
    ["M9", 53.280, 31.955],
    ["M9", 53.280, 33.555],
    ["M9", 66.080, 69.155],
    ["M9", 66.080, 70.755],
    ["M9", 66.080, 72.355],
    ["M9", 66.080, 73.955],
    ["M9", 66.080, 75.555],
    ["M9", 66.080, 77.155],
    ["M9", 66.080, 78.755],
    ["M9", 66.080, 80.355],
    ["M9", 66.080, 81.955],
    ["M9", 66.080, 83.555],
    ["M9", 59.680, 69.155],
    ["M9", 59.680, 70.755],
    ["M9", 59.680, 72.355],
    ["M9", 59.680, 73.955],
    ["M9", 59.680, 75.555],
    ["M9", 59.680, 77.155],
    ["M9", 59.680, 78.755],
    ["M9", 59.680, 80.355],
    ["M9", 59.680, 81.955],
    ["M9", 59.680, 83.555],
    ["M9", 53.280, 69.155],
    ["M9", 53.280, 70.755],
    ["M9", 53.280, 72.355],
    ["M9", 53.280, 73.955],
    ["M9", 53.280, 75.555],
    ["M9", 53.280, 77.155],
    ["M9", 53.280, 78.755],
    ["M9", 53.280, 80.355],
    ["M9", 53.280, 81.955],
    ["M9", 53.280, 83.555],
    ["M9", 66.080, 119.183],
    ["M9", 66.080, 120.840],
    ["M9", 66.080, 122.497],
    ["M9", 66.080, 124.154],
    ["M9", 66.080, 125.811],
    ["M9", 59.680, 119.183],
    ["M9", 59.680, 120.840],
    ["M9", 59.680, 122.497],
    ["M9", 59.680, 124.154],
    ["M9", 59.680, 125.811],
    ["M9", 53.280, 119.183],
    ["M9", 53.280, 120.840],
    ["M9", 53.280, 122.497],
    ["M9", 53.280, 124.154],
    ["M9", 53.280, 125.811],
    ["M9", 110.880, 19.155],
    ["M9", 110.880, 20.755],
    ["M9", 110.880, 22.355],
    ["M9", 110.880, 23.955],
    ["M9", 110.880, 25.555],
    ["M9", 110.880, 27.155],
    ["M9", 110.880, 28.755],
    ["M9", 110.880, 30.355],
    ["M9", 110.880, 31.955],
    ["M9", 110.880, 33.555],
    ["M9", 104.480, 19.155],
    ["M9", 104.480, 20.755],
    ["M9", 104.480, 22.355],
    ["M9", 104.480, 23.955],
    ["M9", 104.480, 25.555],
    ["M9", 104.480, 27.155],
    ["M9", 104.480, 28.755],
    ["M9", 104.480, 30.355],
    ["M9", 104.480, 31.955],
    ["M9", 104.480, 33.555],
    ["M9", 110.880, 69.155],
    ["M9", 110.880, 70.755],
    ["M9", 110.880, 72.355],
    ["M9", 110.880, 73.955],
    ["M9", 110.880, 75.555],
    ["M9", 110.880, 77.155],
    ["M9", 110.880, 78.755],
    ["M9", 110.880, 80.355],
    ["M9", 110.880, 81.955],
    ["M9", 110.880, 83.555],
    ["M9", 104.480, 69.155],
    ["M9", 104.480, 70.755],
    ["M9", 104.480, 72.355],
    ["M9", 104.480, 73.955],
    ["M9", 104.480, 75.555],
    ["M9", 104.480, 77.155],
    ["M9", 104.480, 78.755],
    ["M9", 104.480, 80.355],
    ["M9", 104.480, 81.955],
    ["M9", 104.480, 83.555],
    ["M9", 110.880, 119.183],
    ["M9", 110.880, 120.840],
    ["M9", 110.880, 122.497],
    ["M9", 110.880, 124.154],
    ["M9", 110.880, 125.811],
    ["M9", 104.480, 119.183],
    ["M9", 104.480, 120.840],
    ["M9", 104.480, 122.497],
    ["M9", 104.480, 124.154],
    ["M9", 104.480, 125.811],
    ["M9", 162.080, 19.155],
    ["M9", 162.080, 20.755],
    ["M9", 162.080, 22.355],
    ["M9", 162.080, 23.955],
    ["M9", 162.080, 25.555],
    ["M9", 162.080, 27.155],
    ["M9", 162.080, 28.755],
    ["M9", 162.080, 30.355],
    ["M9", 162.080, 31.955],
    ["M9", 162.080, 33.555],
    ["M9", 155.680, 19.155],
    ["M9", 155.680, 20.755],
    ["M9", 155.680, 22.355],
    ["M9", 155.680, 23.955],
    ["M9", 155.680, 25.555],
    ["M9", 155.680, 27.155],
    ["M9", 155.680, 28.755],
    ["M9", 155.680, 30.355],
    ["M9", 155.680, 31.955],
    ["M9", 155.680, 33.555],
    ["M9", 162.080, 69.155],
    ["M9", 162.080, 70.755],
    ["M9", 162.080, 72.355],
    ["M9", 162.080, 73.955],
    ["M9", 162.080, 75.555],
    ["M9", 162.080, 77.155],
    ["M9", 162.080, 78.755],
    ["M9", 162.080, 80.355],
    ["M9", 162.080, 81.955],
    ["M9", 162.080, 83.555],
    ["M9", 155.680, 69.155],
    ["M9", 155.680, 70.755],
    ["M9", 155.680, 72.355],
    ["M9", 155.680, 73.955],
    ["M9", 155.680, 75.555],
    ["M9", 155.680, 77.155],
    ["M9", 155.680, 78.755],
    ["M9", 155.680, 80.355],
    ["M9", 155.680, 81.955],
    ["M9", 155.680, 83.555],
    ["M9", 162.080, 119.183],
    ["M9", 162.080, 120.840],
    ["M9", 162.080, 122.497],
    ["M9", 162.080, 124.154],
    ["M9", 162.080, 125.811],
    ["M9", 155.680, 119.183],
    ["M9", 155.680, 120.840],
    ["M9", 155.680, 122.497],
    ["M9", 155.680, 124.154],
    ["M9", 155.680, 125.811],
]

# Power is taken over steady streaming, from the workload's first result (3,817.3 ns) to its last sample (15,531.1 ns),
# while every unit holds a pixel (doc/plan.rst, Power).
from_ns = 3817.0
to_ns = 15532.0

[[mode]]
name = "func"
sdc = [
    "constraints/func/clocks.sdc",
    "constraints/environment.sdc",
    "constraints/func/samples.sdc",
    "constraints/func/results.sdc",
    "constraints/func/ahb.sdc",
    "constraints/func/scan.sdc",
    "constraints/crossings.sdc",
]

[[mode]]
name = "shift"
sdc = [
    "constraints/shift/clocks.sdc",
    "constraints/environment.sdc",
    "constraints/shift/ports.sdc",
    "constraints/crossings.sdc",
]

# The kit's memory views are typical only. constraints/environment.sdc derates their cells by 10% early and late,
# and every figure that rests on them is an estimate. Each is read through a run-time copy without internal power
# and leakage (scripts/strip_macro_power.py, make power-views), so that the power and drop runs count each macro at
# the specification's 1.2 mW alone; the copies' timing is the kit's.
[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/views/power/fakeram7_256x32.lib", typical = "build/views/power/fakeram7_256x32.lib", fast = "build/views/power/fakeram7_256x32.lib" }
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = { slow = "build/views/power/fakeram7_128x64.lib", typical = "build/views/power/fakeram7_128x64.lib", fast = "build/views/power/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/views/power/fakeregfile_128x64.lib", typical = "build/views/power/fakeregfile_128x64.lib", fast = "build/views/power/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/views/power/fakeregfile_64x64.lib", typical = "build/views/power/fakeregfile_64x64.lib", fast = "build/views/power/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/views/power/fakeregfile_32x46.lib", typical = "build/views/power/fakeregfile_32x46.lib", fast = "build/views/power/fakeregfile_32x46.lib" }
model = ["tb/models/fakeregfile_32x46.sv"]

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the register interface answers every transfer in one cycle with OKAY (doc/interface.rst), so both are tied"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "the registers are 32-bit words at word addresses, and a sequential transfer is served as a non-sequential one (doc/interface.rst)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and reaches only the two-stage reset synchroniser"

# The bench may have twelve runs in design.json, so the two row history runs are a second bench of the same testbench.
[[extra_bench]]
top = "zalau_dce_tb"
files = ["tb/zalau_dce_tb.sv"]
plusargs = ["+test=row_history", "+test=history_wrap"]

# The bench's tones reach only some angles of the quarter-wave table with one engine.
[[coverage.exclude]]
module = "zalau_cosine_table"
reason = "a constant table generated by model/tables.py; model/test_model.py compares every one of its 257 entries with the model's quarter-wave table"

[[crossing]]
scheme = "synchroniser"
from = ["config_acknowledge", "config_receive.config_request", "counters.acknowledge_synchronizer.d", "counters.snapshot_request"]
reason = "the request and acknowledge of the configuration and counter handshakes, each through a two-stage synchroniser (doc/plan.rst, Register interface and crossings)"

[[crossing]]
scheme = "reset"
from = ["compute_in_reset"]
reason = "a compute-domain flop that is 1 while the compute domain is in reset; the fabric reads it through a two-stage synchroniser and holds its transfers and counter copies while it is 1 (doc/plan.rst, Register interface and crossings)"

[[crossing]]
scheme = "qualified"
from = ["counters.snapshot_results_sent", "counters.snapshot_results_dropped", "counters.snapshot_pixels_discarded", "counters.snapshot_marker_errors", "counters.snapshot_config_valid", "config_receive.shadow_window_enable", "config_receive.shadow_threshold_up", "config_receive.shadow_threshold_down", "config_receive.shadow_enable", "config_receive.shadow_cost_limit"]
reason = "snapshot and shadow registers, loaded only while their handshake is idle in both domains and held until the receiving domain loads its copy on the synchronised request or acknowledge (doc/plan.rst, Register interface and crossings)"

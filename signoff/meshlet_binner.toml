include = "signoff/meshlet_binner.limits.toml"
design = "design.json"

[vars]
build = "build/meshlet_binner"

[files]
synth = "$build/1_synth.v"
odb = "$build/7_final.odb"
gds = "$build/7_final.gds"

# Supply bumps are assumed as 16 um pads, 43.2 um apart across and 50 um up for each
# rail and staggered between the rails, since the chip's bump plan is not known yet.
# Each pad feeds the M9 straps of its net under it. The sources below are printed by
# scripts/power_sources.tcl from the grid (make power-sources) and pasted here.
[power]
mode = "func"
sources.VDD = [
  ["M9", 37.280, 18.00],
  ["M9", 37.280, 20.00],
  ["M9", 37.280, 22.00],
  ["M9", 37.280, 24.00],
  ["M9", 37.280, 26.00],
  ["M9", 37.280, 28.00],
  ["M9", 37.280, 30.00],
  ["M9", 37.280, 32.00],
  ["M9", 30.080, 18.00],
  ["M9", 30.080, 20.00],
  ["M9", 30.080, 22.00],
  ["M9", 30.080, 24.00],
  ["M9", 30.080, 26.00],
  ["M9", 30.080, 28.00],
  ["M9", 30.080, 30.00],
  ["M9", 30.080, 32.00],
  ["M9", 22.880, 18.00],
  ["M9", 22.880, 20.00],
  ["M9", 22.880, 22.00],
  ["M9", 22.880, 24.00],
  ["M9", 22.880, 26.00],
  ["M9", 22.880, 28.00],
  ["M9", 22.880, 30.00],
  ["M9", 22.880, 32.00],
  ["M9", 80.480, 18.00],
  ["M9", 80.480, 20.00],
  ["M9", 80.480, 22.00],
  ["M9", 80.480, 24.00],
  ["M9", 80.480, 26.00],
  ["M9", 80.480, 28.00],
  ["M9", 80.480, 30.00],
  ["M9", 80.480, 32.00],
  ["M9", 73.280, 18.00],
  ["M9", 73.280, 20.00],
  ["M9", 73.280, 22.00],
  ["M9", 73.280, 24.00],
  ["M9", 73.280, 26.00],
  ["M9", 73.280, 28.00],
  ["M9", 73.280, 30.00],
  ["M9", 73.280, 32.00],
  ["M9", 66.080, 18.00],
  ["M9", 66.080, 20.00],
  ["M9", 66.080, 22.00],
  ["M9", 66.080, 24.00],
  ["M9", 66.080, 26.00],
  ["M9", 66.080, 28.00],
  ["M9", 66.080, 30.00],
  ["M9", 66.080, 32.00],
  ["M9", 123.680, 18.00],
  ["M9", 123.680, 20.00],
  ["M9", 123.680, 22.00],
  ["M9", 123.680, 24.00],
  ["M9", 123.680, 26.00],
  ["M9", 123.680, 28.00],
  ["M9", 123.680, 30.00],
  ["M9", 123.680, 32.00],
  ["M9", 116.480, 18.00],
  ["M9", 116.480, 20.00],
  ["M9", 116.480, 22.00],
  ["M9", 116.480, 24.00],
  ["M9", 116.480, 26.00],
  ["M9", 116.480, 28.00],
  ["M9", 116.480, 30.00],
  ["M9", 116.480, 32.00],
  ["M9", 109.280, 18.00],
  ["M9", 109.280, 20.00],
  ["M9", 109.280, 22.00],
  ["M9", 109.280, 24.00],
  ["M9", 109.280, 26.00],
  ["M9", 109.280, 28.00],
  ["M9", 109.280, 30.00],
  ["M9", 109.280, 32.00],
  ["M9", 166.880, 18.00],
  ["M9", 166.880, 20.00],
  ["M9", 166.880, 22.00],
  ["M9", 166.880, 24.00],
  ["M9", 166.880, 26.00],
  ["M9", 166.880, 28.00],
  ["M9", 166.880, 30.00],
  ["M9", 166.880, 32.00],
  ["M9", 159.680, 18.00],
  ["M9", 159.680, 20.00],
  ["M9", 159.680, 22.00],
  ["M9", 159.680, 24.00],
  ["M9", 159.680, 26.00],
  ["M9", 159.680, 28.00],
  ["M9", 159.680, 30.00],
  ["M9", 159.680, 32.00],
  ["M9", 152.480, 18.00],
  ["M9", 152.480, 20.00],
  ["M9", 152.480, 22.00],
  ["M9", 152.480, 24.00],
  ["M9", 152.480, 26.00],
  ["M9", 152.480, 28.00],
  ["M9", 152.480, 30.00],
  ["M9", 152.480, 32.00],
  ["M9", 37.280, 68.00],
  ["M9", 37.280, 70.00],
  ["M9", 37.280, 72.00],
  ["M9", 37.280, 74.00],
  ["M9", 37.280, 76.00],
  ["M9", 37.280, 78.00],
  ["M9", 37.280, 80.00],
  ["M9", 37.280, 82.00],
  ["M9", 30.080, 68.00],
  ["M9", 30.080, 70.00],
  ["M9", 30.080, 72.00],
  ["M9", 30.080, 74.00],
  ["M9", 30.080, 76.00],
  ["M9", 30.080, 78.00],
  ["M9", 30.080, 80.00],
  ["M9", 30.080, 82.00],
  ["M9", 22.880, 68.00],
  ["M9", 22.880, 70.00],
  ["M9", 22.880, 72.00],
  ["M9", 22.880, 74.00],
  ["M9", 22.880, 76.00],
  ["M9", 22.880, 78.00],
  ["M9", 22.880, 80.00],
  ["M9", 22.880, 82.00],
  ["M9", 80.480, 68.00],
  ["M9", 80.480, 70.00],
  ["M9", 80.480, 72.00],
  ["M9", 80.480, 74.00],
  ["M9", 80.480, 76.00],
  ["M9", 80.480, 78.00],
  ["M9", 80.480, 80.00],
  ["M9", 80.480, 82.00],
  ["M9", 73.280, 68.00],
  ["M9", 73.280, 70.00],
  ["M9", 73.280, 72.00],
  ["M9", 73.280, 74.00],
  ["M9", 73.280, 76.00],
  ["M9", 73.280, 78.00],
  ["M9", 73.280, 80.00],
  ["M9", 73.280, 82.00],
  ["M9", 66.080, 68.00],
  ["M9", 66.080, 70.00],
  ["M9", 66.080, 72.00],
  ["M9", 66.080, 74.00],
  ["M9", 66.080, 76.00],
  ["M9", 66.080, 78.00],
  ["M9", 66.080, 80.00],
  ["M9", 66.080, 82.00],
  ["M9", 123.680, 68.00],
  ["M9", 123.680, 70.00],
  ["M9", 123.680, 72.00],
  ["M9", 123.680, 74.00],
  ["M9", 123.680, 76.00],
  ["M9", 123.680, 78.00],
  ["M9", 123.680, 80.00],
  ["M9", 123.680, 82.00],
  ["M9", 116.480, 68.00],
  ["M9", 116.480, 70.00],
  ["M9", 116.480, 72.00],
  ["M9", 116.480, 74.00],
  ["M9", 116.480, 76.00],
  ["M9", 116.480, 78.00],
  ["M9", 116.480, 80.00],
  ["M9", 116.480, 82.00],
  ["M9", 109.280, 68.00],
  ["M9", 109.280, 70.00],
  ["M9", 109.280, 72.00],
  ["M9", 109.280, 74.00],
  ["M9", 109.280, 76.00],
  ["M9", 109.280, 78.00],
  ["M9", 109.280, 80.00],
  ["M9", 109.280, 82.00],
  ["M9", 166.880, 68.00],
  ["M9", 166.880, 70.00],
  ["M9", 166.880, 72.00],
  ["M9", 166.880, 74.00],
  ["M9", 166.880, 76.00],
  ["M9", 166.880, 78.00],
  ["M9", 166.880, 80.00],
  ["M9", 166.880, 82.00],
  ["M9", 159.680, 68.00],
  ["M9", 159.680, 70.00],
  ["M9", 159.680, 72.00],
  ["M9", 159.680, 74.00],
  ["M9", 159.680, 76.00],
  ["M9", 159.680, 78.00],
  ["M9", 159.680, 80.00],
  ["M9", 159.680, 82.00],
  ["M9", 152.480, 68.00],
  ["M9", 152.480, 70.00],
  ["M9", 152.480, 72.00],
  ["M9", 152.480, 74.00],
  ["M9", 152.480, 76.00],
  ["M9", 152.480, 78.00],
  ["M9", 152.480, 80.00],
  ["M9", 152.480, 82.00],
  ["M9", 37.280, 118.00],
  ["M9", 37.280, 120.00],
  ["M9", 37.280, 122.00],
  ["M9", 37.280, 124.00],
  ["M9", 37.280, 126.00],
  ["M9", 37.280, 128.00],
  ["M9", 37.280, 130.00],
  ["M9", 37.280, 132.00],
  ["M9", 30.080, 118.00],
  ["M9", 30.080, 120.00],
  ["M9", 30.080, 122.00],
  ["M9", 30.080, 124.00],
  ["M9", 30.080, 126.00],
  ["M9", 30.080, 128.00],
  ["M9", 30.080, 130.00],
  ["M9", 30.080, 132.00],
  ["M9", 22.880, 118.00],
  ["M9", 22.880, 120.00],
  ["M9", 22.880, 122.00],
  ["M9", 22.880, 124.00],
  ["M9", 22.880, 126.00],
  ["M9", 22.880, 128.00],
  ["M9", 22.880, 130.00],
  ["M9", 22.880, 132.00],
  ["M9", 80.480, 118.00],
  ["M9", 80.480, 120.00],
  ["M9", 80.480, 122.00],
  ["M9", 80.480, 124.00],
  ["M9", 80.480, 126.00],
  ["M9", 80.480, 128.00],
  ["M9", 80.480, 130.00],
  ["M9", 80.480, 132.00],
  ["M9", 73.280, 118.00],
  ["M9", 73.280, 120.00],
  ["M9", 73.280, 122.00],
  ["M9", 73.280, 124.00],
  ["M9", 73.280, 126.00],
  ["M9", 73.280, 128.00],
  ["M9", 73.280, 130.00],
  ["M9", 73.280, 132.00],
  ["M9", 66.080, 118.00],
  ["M9", 66.080, 120.00],
  ["M9", 66.080, 122.00],
  ["M9", 66.080, 124.00],
  ["M9", 66.080, 126.00],
  ["M9", 66.080, 128.00],
  ["M9", 66.080, 130.00],
  ["M9", 66.080, 132.00],
  ["M9", 123.680, 118.00],
  ["M9", 123.680, 120.00],
  ["M9", 123.680, 122.00],
  ["M9", 123.680, 124.00],
  ["M9", 123.680, 126.00],
  ["M9", 123.680, 128.00],
  ["M9", 123.680, 130.00],
  ["M9", 123.680, 132.00],
  ["M9", 116.480, 118.00],
  ["M9", 116.480, 120.00],
  ["M9", 116.480, 122.00],
  ["M9", 116.480, 124.00],
  ["M9", 116.480, 126.00],
  ["M9", 116.480, 128.00],
  ["M9", 116.480, 130.00],
  ["M9", 116.480, 132.00],
  ["M9", 109.280, 118.00],
  ["M9", 109.280, 120.00],
  ["M9", 109.280, 122.00],
  ["M9", 109.280, 124.00],
  ["M9", 109.280, 126.00],
  ["M9", 109.280, 128.00],
  ["M9", 109.280, 130.00],
  ["M9", 109.280, 132.00],
  ["M9", 166.880, 118.00],
  ["M9", 166.880, 120.00],
  ["M9", 166.880, 122.00],
  ["M9", 166.880, 124.00],
  ["M9", 166.880, 126.00],
  ["M9", 166.880, 128.00],
  ["M9", 166.880, 130.00],
  ["M9", 166.880, 132.00],
  ["M9", 159.680, 118.00],
  ["M9", 159.680, 120.00],
  ["M9", 159.680, 122.00],
  ["M9", 159.680, 124.00],
  ["M9", 159.680, 126.00],
  ["M9", 159.680, 128.00],
  ["M9", 159.680, 130.00],
  ["M9", 159.680, 132.00],
  ["M9", 152.480, 118.00],
  ["M9", 152.480, 120.00],
  ["M9", 152.480, 122.00],
  ["M9", 152.480, 124.00],
  ["M9", 152.480, 126.00],
  ["M9", 152.480, 128.00],
  ["M9", 152.480, 130.00],
  ["M9", 152.480, 132.00],
]
sources.VSS = [
  ["M9", 12.280, 43.00],
  ["M9", 12.280, 45.00],
  ["M9", 12.280, 47.00],
  ["M9", 12.280, 49.00],
  ["M9", 12.280, 51.00],
  ["M9", 12.280, 53.00],
  ["M9", 12.280, 55.00],
  ["M9", 12.280, 57.00],
  ["M9", 5.080, 43.00],
  ["M9", 5.080, 45.00],
  ["M9", 5.080, 47.00],
  ["M9", 5.080, 49.00],
  ["M9", 5.080, 51.00],
  ["M9", 5.080, 53.00],
  ["M9", 5.080, 55.00],
  ["M9", 5.080, 57.00],
  ["M9", 55.480, 43.00],
  ["M9", 55.480, 45.00],
  ["M9", 55.480, 47.00],
  ["M9", 55.480, 49.00],
  ["M9", 55.480, 51.00],
  ["M9", 55.480, 53.00],
  ["M9", 55.480, 55.00],
  ["M9", 55.480, 57.00],
  ["M9", 48.280, 43.00],
  ["M9", 48.280, 45.00],
  ["M9", 48.280, 47.00],
  ["M9", 48.280, 49.00],
  ["M9", 48.280, 51.00],
  ["M9", 48.280, 53.00],
  ["M9", 48.280, 55.00],
  ["M9", 48.280, 57.00],
  ["M9", 41.080, 43.00],
  ["M9", 41.080, 45.00],
  ["M9", 41.080, 47.00],
  ["M9", 41.080, 49.00],
  ["M9", 41.080, 51.00],
  ["M9", 41.080, 53.00],
  ["M9", 41.080, 55.00],
  ["M9", 41.080, 57.00],
  ["M9", 98.680, 43.00],
  ["M9", 98.680, 45.00],
  ["M9", 98.680, 47.00],
  ["M9", 98.680, 49.00],
  ["M9", 98.680, 51.00],
  ["M9", 98.680, 53.00],
  ["M9", 98.680, 55.00],
  ["M9", 98.680, 57.00],
  ["M9", 91.480, 43.00],
  ["M9", 91.480, 45.00],
  ["M9", 91.480, 47.00],
  ["M9", 91.480, 49.00],
  ["M9", 91.480, 51.00],
  ["M9", 91.480, 53.00],
  ["M9", 91.480, 55.00],
  ["M9", 91.480, 57.00],
  ["M9", 84.280, 43.00],
  ["M9", 84.280, 45.00],
  ["M9", 84.280, 47.00],
  ["M9", 84.280, 49.00],
  ["M9", 84.280, 51.00],
  ["M9", 84.280, 53.00],
  ["M9", 84.280, 55.00],
  ["M9", 84.280, 57.00],
  ["M9", 141.880, 43.00],
  ["M9", 141.880, 45.00],
  ["M9", 141.880, 47.00],
  ["M9", 141.880, 49.00],
  ["M9", 141.880, 51.00],
  ["M9", 141.880, 53.00],
  ["M9", 141.880, 55.00],
  ["M9", 141.880, 57.00],
  ["M9", 134.680, 43.00],
  ["M9", 134.680, 45.00],
  ["M9", 134.680, 47.00],
  ["M9", 134.680, 49.00],
  ["M9", 134.680, 51.00],
  ["M9", 134.680, 53.00],
  ["M9", 134.680, 55.00],
  ["M9", 134.680, 57.00],
  ["M9", 127.480, 43.00],
  ["M9", 127.480, 45.00],
  ["M9", 127.480, 47.00],
  ["M9", 127.480, 49.00],
  ["M9", 127.480, 51.00],
  ["M9", 127.480, 53.00],
  ["M9", 127.480, 55.00],
  ["M9", 127.480, 57.00],
  ["M9", 177.880, 43.00],
  ["M9", 177.880, 45.00],
  ["M9", 177.880, 47.00],
  ["M9", 177.880, 49.00],
  ["M9", 177.880, 51.00],
  ["M9", 177.880, 53.00],
  ["M9", 177.880, 55.00],
  ["M9", 177.880, 57.00],
  ["M9", 170.680, 43.00],
  ["M9", 170.680, 45.00],
  ["M9", 170.680, 47.00],
  ["M9", 170.680, 49.00],
  ["M9", 170.680, 51.00],
  ["M9", 170.680, 53.00],
  ["M9", 170.680, 55.00],
  ["M9", 170.680, 57.00],
  ["M9", 12.280, 93.00],
  ["M9", 12.280, 95.00],
  ["M9", 12.280, 97.00],
  ["M9", 12.280, 99.00],
  ["M9", 12.280, 101.00],
  ["M9", 12.280, 103.00],
  ["M9", 12.280, 105.00],
  ["M9", 12.280, 107.00],
  ["M9", 5.080, 93.00],
  ["M9", 5.080, 95.00],
  ["M9", 5.080, 97.00],
  ["M9", 5.080, 99.00],
  ["M9", 5.080, 101.00],
  ["M9", 5.080, 103.00],
  ["M9", 5.080, 105.00],
  ["M9", 5.080, 107.00],
  ["M9", 55.480, 93.00],
  ["M9", 55.480, 95.00],
  ["M9", 55.480, 97.00],
  ["M9", 55.480, 99.00],
  ["M9", 55.480, 101.00],
  ["M9", 55.480, 103.00],
  ["M9", 55.480, 105.00],
  ["M9", 55.480, 107.00],
  ["M9", 48.280, 93.00],
  ["M9", 48.280, 95.00],
  ["M9", 48.280, 97.00],
  ["M9", 48.280, 99.00],
  ["M9", 48.280, 101.00],
  ["M9", 48.280, 103.00],
  ["M9", 48.280, 105.00],
  ["M9", 48.280, 107.00],
  ["M9", 41.080, 93.00],
  ["M9", 41.080, 95.00],
  ["M9", 41.080, 97.00],
  ["M9", 41.080, 99.00],
  ["M9", 41.080, 101.00],
  ["M9", 41.080, 103.00],
  ["M9", 41.080, 105.00],
  ["M9", 41.080, 107.00],
  ["M9", 98.680, 93.00],
  ["M9", 98.680, 95.00],
  ["M9", 98.680, 97.00],
  ["M9", 98.680, 99.00],
  ["M9", 98.680, 101.00],
  ["M9", 98.680, 103.00],
  ["M9", 98.680, 105.00],
  ["M9", 98.680, 107.00],
  ["M9", 91.480, 93.00],
  ["M9", 91.480, 95.00],
  ["M9", 91.480, 97.00],
  ["M9", 91.480, 99.00],
  ["M9", 91.480, 101.00],
  ["M9", 91.480, 103.00],
  ["M9", 91.480, 105.00],
  ["M9", 91.480, 107.00],
  ["M9", 84.280, 93.00],
  ["M9", 84.280, 95.00],
  ["M9", 84.280, 97.00],
  ["M9", 84.280, 99.00],
  ["M9", 84.280, 101.00],
  ["M9", 84.280, 103.00],
  ["M9", 84.280, 105.00],
  ["M9", 84.280, 107.00],
  ["M9", 141.880, 93.00],
  ["M9", 141.880, 95.00],
  ["M9", 141.880, 97.00],
  ["M9", 141.880, 99.00],
  ["M9", 141.880, 101.00],
  ["M9", 141.880, 103.00],
  ["M9", 141.880, 105.00],
  ["M9", 141.880, 107.00],
  ["M9", 134.680, 93.00],
  ["M9", 134.680, 95.00],
  ["M9", 134.680, 97.00],
  ["M9", 134.680, 99.00],
  ["M9", 134.680, 101.00],
  ["M9", 134.680, 103.00],
  ["M9", 134.680, 105.00],
  ["M9", 134.680, 107.00],
  ["M9", 127.480, 93.00],
  ["M9", 127.480, 95.00],
  ["M9", 127.480, 97.00],
  ["M9", 127.480, 99.00],
  ["M9", 127.480, 101.00],
  ["M9", 127.480, 103.00],
  ["M9", 127.480, 105.00],
  ["M9", 127.480, 107.00],
  ["M9", 177.880, 93.00],
  ["M9", 177.880, 95.00],
  ["M9", 177.880, 97.00],
  ["M9", 177.880, 99.00],
  ["M9", 177.880, 101.00],
  ["M9", 177.880, 103.00],
  ["M9", 177.880, 105.00],
  ["M9", 177.880, 107.00],
  ["M9", 170.680, 93.00],
  ["M9", 170.680, 95.00],
  ["M9", 170.680, 97.00],
  ["M9", 170.680, 99.00],
  ["M9", 170.680, 101.00],
  ["M9", 170.680, 103.00],
  ["M9", 170.680, 105.00],
  ["M9", 170.680, 107.00],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

[[fault]]
name = "turned_macro"
build = "openroad -no_init -no_splash -exit tests/faults/turned_macro.tcl"
command = "make check-floorplan"
says = "FAIL  u_vertex_ram.u_macro is upright (MX)"
needs = ["build/meshlet_binner/4_place.odb"]

[[fault]]
patch = "tests/faults/slot_reservation.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/centre_z_sign.patch"
fails = "bench:run/test=fp_special,case=fp_special"

[[fault]]
name = "crossed_scan_link"
build = "python3 tests/faults/crossed_scan_link.py"
command = "make scan-shift"
says = "scan shift: FAIL"
needs = ["build/meshlet_binner/7_final.v"]

[[fault]]
name = "unbuffered_cull_fanout"
build = "openroad -no_init -no_splash -exit tests/faults/unbuffered_cull_fanout.tcl"
command = "make fanout-slvt"
says = "fanout: FAIL"
needs = ["build/meshlet_binner/7_final.odb"]

[[fault]]
name = "slvt_swap"
build = "openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl"
command = "make fanout-slvt"
says = "slvt: FAIL"
needs = ["build/meshlet_binner/7_final.odb"]

[[fault]]
name = "unreset_error_flag"
patch = "tests/faults/unreset_error_flag.patch"
command = "make reset-x"
says = "reset x: FAIL"

[[fault]]
name = "late_clock_pin"
build = "openroad -no_init -no_splash -exit tests/faults/late_clock_pin.tcl"
command = "make clock-tree"
says = "clock tree: FAIL, skew at SS"
needs = ["build/meshlet_binner/7_final.odb", "build/meshlet_binner/7_final.spef"]

[[fault]]
name = "hold_chain"
build = "openroad -no_init -no_splash -exit tests/faults/hold_chain.tcl"
command = "make hold-cells"
says = "hold cells: FAIL"
needs = ["build/meshlet_binner/7_final.odb"]

[[fault]]
name = "moved_lef_pin"
build = "python3 tests/faults/moved_lef_pin.py"
command = "make lef-check"
says = "lef check: FAIL"
needs = ["build/meshlet_binner/views/meshlet_binner.lef"]

# release 1.2 targets
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "cell_area_um2"
max = 9500

[[goal]]
figure = "power_mw"
max = 52.5

[[allow]]
what = "constant_output"
names = ["survivor_data[29]", "survivor_data[30]", "survivor_data[31]"]
reason = "bits 31 to 29 of the survivor beat are zero by the packet format and are tied low, not held in flops"

[[allow]]
what = "unread_input"
names = ["record_data[196]", "record_data[197]", "record_data[198]", "record_data[199]", "record_data[200]", "record_data[201]", "record_data[202]", "record_data[203]", "record_data[204]", "record_data[205]", "record_data[206]", "record_data[207]", "record_data[208]", "record_data[209]", "record_data[210]", "record_data[211]", "record_data[212]", "record_data[213]", "record_data[214]", "record_data[215]", "record_data[216]", "record_data[217]", "record_data[218]", "record_data[219]", "record_data[220]", "record_data[221]", "record_data[222]", "record_data[223]", "record_data[224]", "record_data[225]", "record_data[226]", "record_data[227]", "record_data[228]", "record_data[229]", "record_data[230]", "record_data[231]", "record_data[232]", "record_data[233]", "record_data[234]", "record_data[235]", "record_data[236]", "record_data[237]", "record_data[238]", "record_data[239]", "record_data[243]", "record_data[244]", "record_data[245]", "record_data[246]", "record_data[247]"]
reason = "no packet type uses record bits 239 to 196 and 247 to 243, which the packet format ignores"

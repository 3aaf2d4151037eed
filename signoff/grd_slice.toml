include = "signoff/grd_slice.limits.toml"
design = "designs/grd_slice.json"

# The build folder may be moved with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/grd_slice/synth/netlist.v"
def = "$build/grd_slice/pnr/9_final.def"
gds = "$build/grd_slice/pnr/9_final.gds"

# SUPPLY
# The partition is fed where the top's M7 straps cross its M6 straps. Of the four
# slices, the first lies worst against the reserved M7 bands, with its first VDD
# landing 16 um from its west edge (10 to 14 um for the others), so its landing
# points are the sources here. Points are in the partition's own coordinates.
[power]
sources.VDD = [
  ["M6", 16.028, 1.693], ["M6", 16.028, 4.393], ["M6", 16.028, 7.093], ["M6", 16.028, 9.793], ["M6", 16.028, 12.493], ["M6", 16.028, 15.193], ["M6", 16.028, 17.893], ["M6", 16.028, 20.593], ["M6", 16.028, 23.293], ["M6", 16.028, 25.993], ["M6", 16.028, 28.693], ["M6", 16.028, 31.393], ["M6", 16.028, 34.093], ["M6", 16.028, 36.793], ["M6", 16.028, 39.493], ["M6", 16.028, 42.193], ["M6", 16.028, 44.893], ["M6", 16.028, 47.593], ["M6", 16.028, 50.293], ["M6", 16.028, 52.993], ["M6", 16.028, 55.693], ["M6", 16.028, 58.393], ["M6", 16.028, 61.093], ["M6", 16.028, 63.793], ["M6", 16.028, 66.493], ["M6", 16.028, 69.193], ["M6", 16.028, 71.893], ["M6", 16.028, 74.593], ["M6", 16.028, 77.293], ["M6", 16.028, 79.993], ["M6", 16.028, 82.693], ["M6", 16.028, 85.393], ["M6", 16.028, 88.093], ["M6", 16.028, 90.793], ["M6", 16.028, 93.493], ["M6", 16.028, 96.193], ["M6", 16.028, 98.893], ["M6", 16.028, 101.593], ["M6", 16.028, 104.293], ["M6", 16.028, 106.993],
  ["M6", 23.028, 1.693], ["M6", 23.028, 4.393], ["M6", 23.028, 7.093], ["M6", 23.028, 9.793], ["M6", 23.028, 12.493], ["M6", 23.028, 15.193], ["M6", 23.028, 17.893], ["M6", 23.028, 20.593], ["M6", 23.028, 23.293], ["M6", 23.028, 25.993], ["M6", 23.028, 28.693], ["M6", 23.028, 31.393], ["M6", 23.028, 34.093], ["M6", 23.028, 36.793], ["M6", 23.028, 39.493], ["M6", 23.028, 42.193], ["M6", 23.028, 44.893], ["M6", 23.028, 47.593], ["M6", 23.028, 50.293], ["M6", 23.028, 52.993], ["M6", 23.028, 55.693], ["M6", 23.028, 58.393], ["M6", 23.028, 61.093], ["M6", 23.028, 63.793], ["M6", 23.028, 66.493], ["M6", 23.028, 69.193], ["M6", 23.028, 71.893], ["M6", 23.028, 74.593], ["M6", 23.028, 77.293], ["M6", 23.028, 79.993], ["M6", 23.028, 82.693], ["M6", 23.028, 85.393], ["M6", 23.028, 88.093], ["M6", 23.028, 90.793], ["M6", 23.028, 93.493], ["M6", 23.028, 96.193], ["M6", 23.028, 98.893], ["M6", 23.028, 101.593], ["M6", 23.028, 104.293], ["M6", 23.028, 106.993],
  ["M6", 40.028, 1.693], ["M6", 40.028, 4.393], ["M6", 40.028, 7.093], ["M6", 40.028, 9.793], ["M6", 40.028, 12.493], ["M6", 40.028, 15.193], ["M6", 40.028, 17.893], ["M6", 40.028, 20.593], ["M6", 40.028, 23.293], ["M6", 40.028, 25.993], ["M6", 40.028, 28.693], ["M6", 40.028, 31.393], ["M6", 40.028, 34.093], ["M6", 40.028, 36.793], ["M6", 40.028, 39.493], ["M6", 40.028, 42.193], ["M6", 40.028, 44.893], ["M6", 40.028, 47.593], ["M6", 40.028, 50.293], ["M6", 40.028, 52.993], ["M6", 40.028, 55.693], ["M6", 40.028, 58.393], ["M6", 40.028, 61.093], ["M6", 40.028, 63.793], ["M6", 40.028, 66.493], ["M6", 40.028, 69.193], ["M6", 40.028, 71.893], ["M6", 40.028, 74.593], ["M6", 40.028, 77.293], ["M6", 40.028, 79.993], ["M6", 40.028, 82.693], ["M6", 40.028, 85.393], ["M6", 40.028, 88.093], ["M6", 40.028, 90.793], ["M6", 40.028, 93.493], ["M6", 40.028, 96.193], ["M6", 40.028, 98.893], ["M6", 40.028, 101.593], ["M6", 40.028, 104.293], ["M6", 40.028, 106.993],
  ["M6", 47.028, 1.693], ["M6", 47.028, 4.393], ["M6", 47.028, 7.093], ["M6", 47.028, 9.793], ["M6", 47.028, 12.493], ["M6", 47.028, 15.193], ["M6", 47.028, 17.893], ["M6", 47.028, 20.593], ["M6", 47.028, 23.293], ["M6", 47.028, 25.993], ["M6", 47.028, 28.693], ["M6", 47.028, 31.393], ["M6", 47.028, 34.093], ["M6", 47.028, 36.793], ["M6", 47.028, 39.493], ["M6", 47.028, 42.193], ["M6", 47.028, 44.893], ["M6", 47.028, 47.593], ["M6", 47.028, 50.293], ["M6", 47.028, 52.993], ["M6", 47.028, 55.693], ["M6", 47.028, 58.393], ["M6", 47.028, 61.093], ["M6", 47.028, 63.793], ["M6", 47.028, 66.493], ["M6", 47.028, 69.193], ["M6", 47.028, 71.893], ["M6", 47.028, 74.593], ["M6", 47.028, 77.293], ["M6", 47.028, 79.993], ["M6", 47.028, 82.693], ["M6", 47.028, 85.393], ["M6", 47.028, 88.093], ["M6", 47.028, 90.793], ["M6", 47.028, 93.493], ["M6", 47.028, 96.193], ["M6", 47.028, 98.893], ["M6", 47.028, 101.593], ["M6", 47.028, 104.293], ["M6", 47.028, 106.993],
  ["M6", 64.028, 1.693], ["M6", 64.028, 4.393], ["M6", 64.028, 7.093], ["M6", 64.028, 9.793], ["M6", 64.028, 12.493], ["M6", 64.028, 15.193], ["M6", 64.028, 17.893], ["M6", 64.028, 20.593], ["M6", 64.028, 23.293], ["M6", 64.028, 25.993], ["M6", 64.028, 28.693], ["M6", 64.028, 31.393], ["M6", 64.028, 34.093], ["M6", 64.028, 36.793], ["M6", 64.028, 39.493], ["M6", 64.028, 42.193], ["M6", 64.028, 44.893], ["M6", 64.028, 47.593], ["M6", 64.028, 50.293], ["M6", 64.028, 52.993], ["M6", 64.028, 55.693], ["M6", 64.028, 58.393], ["M6", 64.028, 61.093], ["M6", 64.028, 63.793], ["M6", 64.028, 66.493], ["M6", 64.028, 69.193], ["M6", 64.028, 71.893], ["M6", 64.028, 74.593], ["M6", 64.028, 77.293], ["M6", 64.028, 79.993], ["M6", 64.028, 82.693], ["M6", 64.028, 85.393], ["M6", 64.028, 88.093], ["M6", 64.028, 90.793], ["M6", 64.028, 93.493], ["M6", 64.028, 96.193], ["M6", 64.028, 98.893], ["M6", 64.028, 101.593], ["M6", 64.028, 104.293], ["M6", 64.028, 106.993],
  ["M6", 71.028, 1.693], ["M6", 71.028, 4.393], ["M6", 71.028, 7.093], ["M6", 71.028, 9.793], ["M6", 71.028, 12.493], ["M6", 71.028, 15.193], ["M6", 71.028, 17.893], ["M6", 71.028, 20.593], ["M6", 71.028, 23.293], ["M6", 71.028, 25.993], ["M6", 71.028, 28.693], ["M6", 71.028, 31.393], ["M6", 71.028, 34.093], ["M6", 71.028, 36.793], ["M6", 71.028, 39.493], ["M6", 71.028, 42.193], ["M6", 71.028, 44.893], ["M6", 71.028, 47.593], ["M6", 71.028, 50.293], ["M6", 71.028, 52.993], ["M6", 71.028, 55.693], ["M6", 71.028, 58.393], ["M6", 71.028, 61.093], ["M6", 71.028, 63.793], ["M6", 71.028, 66.493], ["M6", 71.028, 69.193], ["M6", 71.028, 71.893], ["M6", 71.028, 74.593], ["M6", 71.028, 77.293], ["M6", 71.028, 79.993], ["M6", 71.028, 82.693], ["M6", 71.028, 85.393], ["M6", 71.028, 88.093], ["M6", 71.028, 90.793], ["M6", 71.028, 93.493], ["M6", 71.028, 96.193], ["M6", 71.028, 98.893], ["M6", 71.028, 101.593], ["M6", 71.028, 104.293], ["M6", 71.028, 106.993],
]
sources.VSS = [
  ["M6", 13.484, 1.053], ["M6", 13.484, 3.753], ["M6", 13.484, 6.453], ["M6", 13.484, 9.153], ["M6", 13.484, 11.853], ["M6", 13.484, 14.553], ["M6", 13.484, 17.253], ["M6", 13.484, 19.953], ["M6", 13.484, 22.653], ["M6", 13.484, 25.353], ["M6", 13.484, 28.053], ["M6", 13.484, 30.753], ["M6", 13.484, 33.453], ["M6", 13.484, 36.153], ["M6", 13.484, 38.853], ["M6", 13.484, 41.553], ["M6", 13.484, 44.253], ["M6", 13.484, 46.953], ["M6", 13.484, 49.653], ["M6", 13.484, 52.353], ["M6", 13.484, 55.053], ["M6", 13.484, 57.753], ["M6", 13.484, 60.453], ["M6", 13.484, 63.153], ["M6", 13.484, 65.853], ["M6", 13.484, 68.553], ["M6", 13.484, 71.253], ["M6", 13.484, 73.953], ["M6", 13.484, 76.653], ["M6", 13.484, 79.353], ["M6", 13.484, 82.053], ["M6", 13.484, 84.753], ["M6", 13.484, 87.453], ["M6", 13.484, 90.153], ["M6", 13.484, 92.853], ["M6", 13.484, 95.553], ["M6", 13.484, 98.253], ["M6", 13.484, 100.953], ["M6", 13.484, 103.653], ["M6", 13.484, 106.353],
  ["M6", 20.484, 1.053], ["M6", 20.484, 3.753], ["M6", 20.484, 6.453], ["M6", 20.484, 9.153], ["M6", 20.484, 11.853], ["M6", 20.484, 14.553], ["M6", 20.484, 17.253], ["M6", 20.484, 19.953], ["M6", 20.484, 22.653], ["M6", 20.484, 25.353], ["M6", 20.484, 28.053], ["M6", 20.484, 30.753], ["M6", 20.484, 33.453], ["M6", 20.484, 36.153], ["M6", 20.484, 38.853], ["M6", 20.484, 41.553], ["M6", 20.484, 44.253], ["M6", 20.484, 46.953], ["M6", 20.484, 49.653], ["M6", 20.484, 52.353], ["M6", 20.484, 55.053], ["M6", 20.484, 57.753], ["M6", 20.484, 60.453], ["M6", 20.484, 63.153], ["M6", 20.484, 65.853], ["M6", 20.484, 68.553], ["M6", 20.484, 71.253], ["M6", 20.484, 73.953], ["M6", 20.484, 76.653], ["M6", 20.484, 79.353], ["M6", 20.484, 82.053], ["M6", 20.484, 84.753], ["M6", 20.484, 87.453], ["M6", 20.484, 90.153], ["M6", 20.484, 92.853], ["M6", 20.484, 95.553], ["M6", 20.484, 98.253], ["M6", 20.484, 100.953], ["M6", 20.484, 103.653], ["M6", 20.484, 106.353],
  ["M6", 37.484, 1.053], ["M6", 37.484, 3.753], ["M6", 37.484, 6.453], ["M6", 37.484, 9.153], ["M6", 37.484, 11.853], ["M6", 37.484, 14.553], ["M6", 37.484, 17.253], ["M6", 37.484, 19.953], ["M6", 37.484, 22.653], ["M6", 37.484, 25.353], ["M6", 37.484, 28.053], ["M6", 37.484, 30.753], ["M6", 37.484, 33.453], ["M6", 37.484, 36.153], ["M6", 37.484, 38.853], ["M6", 37.484, 41.553], ["M6", 37.484, 44.253], ["M6", 37.484, 46.953], ["M6", 37.484, 49.653], ["M6", 37.484, 52.353], ["M6", 37.484, 55.053], ["M6", 37.484, 57.753], ["M6", 37.484, 60.453], ["M6", 37.484, 63.153], ["M6", 37.484, 65.853], ["M6", 37.484, 68.553], ["M6", 37.484, 71.253], ["M6", 37.484, 73.953], ["M6", 37.484, 76.653], ["M6", 37.484, 79.353], ["M6", 37.484, 82.053], ["M6", 37.484, 84.753], ["M6", 37.484, 87.453], ["M6", 37.484, 90.153], ["M6", 37.484, 92.853], ["M6", 37.484, 95.553], ["M6", 37.484, 98.253], ["M6", 37.484, 100.953], ["M6", 37.484, 103.653], ["M6", 37.484, 106.353],
  ["M6", 44.484, 1.053], ["M6", 44.484, 3.753], ["M6", 44.484, 6.453], ["M6", 44.484, 9.153], ["M6", 44.484, 11.853], ["M6", 44.484, 14.553], ["M6", 44.484, 17.253], ["M6", 44.484, 19.953], ["M6", 44.484, 22.653], ["M6", 44.484, 25.353], ["M6", 44.484, 28.053], ["M6", 44.484, 30.753], ["M6", 44.484, 33.453], ["M6", 44.484, 36.153], ["M6", 44.484, 38.853], ["M6", 44.484, 41.553], ["M6", 44.484, 44.253], ["M6", 44.484, 46.953], ["M6", 44.484, 49.653], ["M6", 44.484, 52.353], ["M6", 44.484, 55.053], ["M6", 44.484, 57.753], ["M6", 44.484, 60.453], ["M6", 44.484, 63.153], ["M6", 44.484, 65.853], ["M6", 44.484, 68.553], ["M6", 44.484, 71.253], ["M6", 44.484, 73.953], ["M6", 44.484, 76.653], ["M6", 44.484, 79.353], ["M6", 44.484, 82.053], ["M6", 44.484, 84.753], ["M6", 44.484, 87.453], ["M6", 44.484, 90.153], ["M6", 44.484, 92.853], ["M6", 44.484, 95.553], ["M6", 44.484, 98.253], ["M6", 44.484, 100.953], ["M6", 44.484, 103.653], ["M6", 44.484, 106.353],
  ["M6", 61.484, 1.053], ["M6", 61.484, 3.753], ["M6", 61.484, 6.453], ["M6", 61.484, 9.153], ["M6", 61.484, 11.853], ["M6", 61.484, 14.553], ["M6", 61.484, 17.253], ["M6", 61.484, 19.953], ["M6", 61.484, 22.653], ["M6", 61.484, 25.353], ["M6", 61.484, 28.053], ["M6", 61.484, 30.753], ["M6", 61.484, 33.453], ["M6", 61.484, 36.153], ["M6", 61.484, 38.853], ["M6", 61.484, 41.553], ["M6", 61.484, 44.253], ["M6", 61.484, 46.953], ["M6", 61.484, 49.653], ["M6", 61.484, 52.353], ["M6", 61.484, 55.053], ["M6", 61.484, 57.753], ["M6", 61.484, 60.453], ["M6", 61.484, 63.153], ["M6", 61.484, 65.853], ["M6", 61.484, 68.553], ["M6", 61.484, 71.253], ["M6", 61.484, 73.953], ["M6", 61.484, 76.653], ["M6", 61.484, 79.353], ["M6", 61.484, 82.053], ["M6", 61.484, 84.753], ["M6", 61.484, 87.453], ["M6", 61.484, 90.153], ["M6", 61.484, 92.853], ["M6", 61.484, 95.553], ["M6", 61.484, 98.253], ["M6", 61.484, 100.953], ["M6", 61.484, 103.653], ["M6", 61.484, 106.353],
  ["M6", 68.484, 1.053], ["M6", 68.484, 3.753], ["M6", 68.484, 6.453], ["M6", 68.484, 9.153], ["M6", 68.484, 11.853], ["M6", 68.484, 14.553], ["M6", 68.484, 17.253], ["M6", 68.484, 19.953], ["M6", 68.484, 22.653], ["M6", 68.484, 25.353], ["M6", 68.484, 28.053], ["M6", 68.484, 30.753], ["M6", 68.484, 33.453], ["M6", 68.484, 36.153], ["M6", 68.484, 38.853], ["M6", 68.484, 41.553], ["M6", 68.484, 44.253], ["M6", 68.484, 46.953], ["M6", 68.484, 49.653], ["M6", 68.484, 52.353], ["M6", 68.484, 55.053], ["M6", 68.484, 57.753], ["M6", 68.484, 60.453], ["M6", 68.484, 63.153], ["M6", 68.484, 65.853], ["M6", 68.484, 68.553], ["M6", 68.484, 71.253], ["M6", 68.484, 73.953], ["M6", 68.484, 76.653], ["M6", 68.484, 79.353], ["M6", 68.484, 82.053], ["M6", 68.484, 84.753], ["M6", 68.484, 87.453], ["M6", 68.484, 90.153], ["M6", 68.484, 92.853], ["M6", 68.484, 95.553], ["M6", 68.484, 98.253], ["M6", 68.484, 100.953], ["M6", 68.484, 103.653], ["M6", 68.484, 106.353],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grd_slice.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grd_slice.shift.sdc", "constraints/shift.sdc"]

# PORT BUDGETS
# The crossing budget of the architecture, with its spare time split evenly between the two partitions.
[[timing.port]]
name = ["fill_data"]
modes = ["func"]
input_ns = [0.0, 0.580]           # fill port budget, port buffer and wire above the pin, OCV and skew
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.622]
output_ns = [0.0, 0.602]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# The bench runs the whole top, so it needs the models of the other level's memories too.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

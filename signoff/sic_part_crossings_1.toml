# ============================================================================
# sic_part_crossings_1.toml  IR feed points of partition copy 1
# ============================================================================

# Centres of the M6 to M7 vias over g_part[1] in the top's routed database
# of release 1.0, less that instance's origin (155.376, 24.3). Read from
# build/muntjac_sic/6_final.odb with OpenROAD (the top's special wires of
# VDD and VSS, vias with M6 as bottom layer inside the instance): do not
# edit, and read them again when the top's M7 straps, the channels or the
# partition's outline change.

[power]
sources.VDD = [
  ["M6", 8.704, 271.977], ["M6", 19.504, 271.977], ["M6", 30.304, 271.977], ["M6", 41.104, 271.977], ["M6", 51.904, 271.977], ["M6", 62.704, 271.977], ["M6", 73.504, 271.977], ["M6", 84.304, 271.977], ["M6", 95.104, 271.977],
  ["M6", 8.704, 266.577], ["M6", 19.504, 266.577], ["M6", 30.304, 266.577], ["M6", 41.104, 266.577], ["M6", 51.904, 266.577], ["M6", 62.704, 266.577], ["M6", 73.504, 266.577], ["M6", 84.304, 266.577], ["M6", 95.104, 266.577],
  ["M6", 8.704, 261.177], ["M6", 19.504, 261.177], ["M6", 30.304, 261.177], ["M6", 41.104, 261.177], ["M6", 51.904, 261.177], ["M6", 62.704, 261.177], ["M6", 73.504, 261.177], ["M6", 84.304, 261.177], ["M6", 95.104, 261.177],
  ["M6", 8.704, 255.777], ["M6", 19.504, 255.777], ["M6", 30.304, 255.777], ["M6", 41.104, 255.777], ["M6", 51.904, 255.777], ["M6", 62.704, 255.777], ["M6", 73.504, 255.777], ["M6", 84.304, 255.777], ["M6", 95.104, 255.777],
  ["M6", 8.704, 250.377], ["M6", 19.504, 250.377], ["M6", 30.304, 250.377], ["M6", 41.104, 250.377], ["M6", 51.904, 250.377], ["M6", 62.704, 250.377], ["M6", 73.504, 250.377], ["M6", 84.304, 250.377], ["M6", 95.104, 250.377],
  ["M6", 8.704, 244.977], ["M6", 19.504, 244.977], ["M6", 30.304, 244.977], ["M6", 41.104, 244.977], ["M6", 51.904, 244.977], ["M6", 62.704, 244.977], ["M6", 73.504, 244.977], ["M6", 84.304, 244.977], ["M6", 95.104, 244.977],
  ["M6", 8.704, 239.577], ["M6", 19.504, 239.577], ["M6", 30.304, 239.577], ["M6", 41.104, 239.577], ["M6", 51.904, 239.577], ["M6", 62.704, 239.577], ["M6", 73.504, 239.577], ["M6", 84.304, 239.577], ["M6", 95.104, 239.577],
  ["M6", 8.704, 234.177], ["M6", 19.504, 234.177], ["M6", 30.304, 234.177], ["M6", 41.104, 234.177], ["M6", 51.904, 234.177], ["M6", 62.704, 234.177], ["M6", 73.504, 234.177], ["M6", 84.304, 234.177], ["M6", 95.104, 234.177],
  ["M6", 8.704, 228.777], ["M6", 19.504, 228.777], ["M6", 30.304, 228.777], ["M6", 41.104, 228.777], ["M6", 51.904, 228.777], ["M6", 62.704, 228.777], ["M6", 73.504, 228.777], ["M6", 84.304, 228.777], ["M6", 95.104, 228.777],
  ["M6", 8.704, 223.377], ["M6", 19.504, 223.377], ["M6", 30.304, 223.377], ["M6", 41.104, 223.377], ["M6", 51.904, 223.377], ["M6", 62.704, 223.377], ["M6", 73.504, 223.377], ["M6", 84.304, 223.377], ["M6", 95.104, 223.377],
  ["M6", 8.704, 217.977], ["M6", 19.504, 217.977], ["M6", 30.304, 217.977], ["M6", 41.104, 217.977], ["M6", 51.904, 217.977], ["M6", 62.704, 217.977], ["M6", 73.504, 217.977], ["M6", 84.304, 217.977], ["M6", 95.104, 217.977],
  ["M6", 8.704, 212.577], ["M6", 19.504, 212.577], ["M6", 30.304, 212.577], ["M6", 41.104, 212.577], ["M6", 51.904, 212.577], ["M6", 62.704, 212.577], ["M6", 73.504, 212.577], ["M6", 84.304, 212.577], ["M6", 95.104, 212.577],
  ["M6", 8.704, 207.177], ["M6", 19.504, 207.177], ["M6", 30.304, 207.177], ["M6", 41.104, 207.177], ["M6", 51.904, 207.177], ["M6", 62.704, 207.177], ["M6", 73.504, 207.177], ["M6", 84.304, 207.177], ["M6", 95.104, 207.177],
  ["M6", 8.704, 201.777], ["M6", 19.504, 201.777], ["M6", 30.304, 201.777], ["M6", 41.104, 201.777], ["M6", 51.904, 201.777], ["M6", 62.704, 201.777], ["M6", 73.504, 201.777], ["M6", 84.304, 201.777], ["M6", 95.104, 201.777],
  ["M6", 8.704, 196.377], ["M6", 19.504, 196.377], ["M6", 30.304, 196.377], ["M6", 41.104, 196.377], ["M6", 51.904, 196.377], ["M6", 62.704, 196.377], ["M6", 73.504, 196.377], ["M6", 84.304, 196.377], ["M6", 95.104, 196.377],
  ["M6", 8.704, 190.977], ["M6", 19.504, 190.977], ["M6", 30.304, 190.977], ["M6", 41.104, 190.977], ["M6", 51.904, 190.977], ["M6", 62.704, 190.977], ["M6", 73.504, 190.977], ["M6", 84.304, 190.977], ["M6", 95.104, 190.977],
  ["M6", 8.704, 185.577], ["M6", 19.504, 185.577], ["M6", 30.304, 185.577], ["M6", 41.104, 185.577], ["M6", 51.904, 185.577], ["M6", 62.704, 185.577], ["M6", 73.504, 185.577], ["M6", 84.304, 185.577], ["M6", 95.104, 185.577],
  ["M6", 8.704, 180.177], ["M6", 19.504, 180.177], ["M6", 30.304, 180.177], ["M6", 41.104, 180.177], ["M6", 51.904, 180.177], ["M6", 62.704, 180.177], ["M6", 73.504, 180.177], ["M6", 84.304, 180.177], ["M6", 95.104, 180.177],
  ["M6", 8.704, 174.777], ["M6", 19.504, 174.777], ["M6", 30.304, 174.777], ["M6", 41.104, 174.777], ["M6", 51.904, 174.777], ["M6", 62.704, 174.777], ["M6", 73.504, 174.777], ["M6", 84.304, 174.777], ["M6", 95.104, 174.777],
  ["M6", 8.704, 169.377], ["M6", 19.504, 169.377], ["M6", 30.304, 169.377], ["M6", 41.104, 169.377], ["M6", 51.904, 169.377], ["M6", 62.704, 169.377], ["M6", 73.504, 169.377], ["M6", 84.304, 169.377], ["M6", 95.104, 169.377],
  ["M6", 8.704, 163.977], ["M6", 19.504, 163.977], ["M6", 30.304, 163.977], ["M6", 41.104, 163.977], ["M6", 51.904, 163.977], ["M6", 62.704, 163.977], ["M6", 73.504, 163.977], ["M6", 84.304, 163.977], ["M6", 95.104, 163.977],
  ["M6", 8.704, 158.577], ["M6", 19.504, 158.577], ["M6", 30.304, 158.577], ["M6", 41.104, 158.577], ["M6", 51.904, 158.577], ["M6", 62.704, 158.577], ["M6", 73.504, 158.577], ["M6", 84.304, 158.577], ["M6", 95.104, 158.577],
  ["M6", 8.704, 153.177], ["M6", 19.504, 153.177], ["M6", 30.304, 153.177], ["M6", 41.104, 153.177], ["M6", 51.904, 153.177], ["M6", 62.704, 153.177], ["M6", 73.504, 153.177], ["M6", 84.304, 153.177], ["M6", 95.104, 153.177],
  ["M6", 8.704, 147.777], ["M6", 19.504, 147.777], ["M6", 30.304, 147.777], ["M6", 41.104, 147.777], ["M6", 51.904, 147.777], ["M6", 62.704, 147.777], ["M6", 73.504, 147.777], ["M6", 84.304, 147.777], ["M6", 95.104, 147.777],
  ["M6", 8.704, 142.377], ["M6", 19.504, 142.377], ["M6", 30.304, 142.377], ["M6", 41.104, 142.377], ["M6", 51.904, 142.377], ["M6", 62.704, 142.377], ["M6", 73.504, 142.377], ["M6", 84.304, 142.377], ["M6", 95.104, 142.377],
  ["M6", 8.704, 136.977], ["M6", 19.504, 136.977], ["M6", 30.304, 136.977], ["M6", 41.104, 136.977], ["M6", 51.904, 136.977], ["M6", 62.704, 136.977], ["M6", 73.504, 136.977], ["M6", 84.304, 136.977], ["M6", 95.104, 136.977],
  ["M6", 8.704, 131.577], ["M6", 19.504, 131.577], ["M6", 30.304, 131.577], ["M6", 41.104, 131.577], ["M6", 51.904, 131.577], ["M6", 62.704, 131.577], ["M6", 73.504, 131.577], ["M6", 84.304, 131.577], ["M6", 95.104, 131.577],
  ["M6", 8.704, 126.177], ["M6", 19.504, 126.177], ["M6", 30.304, 126.177], ["M6", 41.104, 126.177], ["M6", 51.904, 126.177], ["M6", 62.704, 126.177], ["M6", 73.504, 126.177], ["M6", 84.304, 126.177], ["M6", 95.104, 126.177],
  ["M6", 8.704, 120.777], ["M6", 19.504, 120.777], ["M6", 30.304, 120.777], ["M6", 41.104, 120.777], ["M6", 51.904, 120.777], ["M6", 62.704, 120.777], ["M6", 73.504, 120.777], ["M6", 84.304, 120.777], ["M6", 95.104, 120.777],
  ["M6", 8.704, 115.377], ["M6", 19.504, 115.377], ["M6", 30.304, 115.377], ["M6", 41.104, 115.377], ["M6", 51.904, 115.377], ["M6", 62.704, 115.377], ["M6", 73.504, 115.377], ["M6", 84.304, 115.377], ["M6", 95.104, 115.377],
  ["M6", 8.704, 109.977], ["M6", 19.504, 109.977], ["M6", 30.304, 109.977], ["M6", 41.104, 109.977], ["M6", 51.904, 109.977], ["M6", 62.704, 109.977], ["M6", 73.504, 109.977], ["M6", 84.304, 109.977], ["M6", 95.104, 109.977],
  ["M6", 8.704, 104.577], ["M6", 19.504, 104.577], ["M6", 30.304, 104.577], ["M6", 41.104, 104.577], ["M6", 51.904, 104.577], ["M6", 62.704, 104.577], ["M6", 73.504, 104.577], ["M6", 84.304, 104.577], ["M6", 95.104, 104.577],
  ["M6", 8.704, 99.177], ["M6", 19.504, 99.177], ["M6", 30.304, 99.177], ["M6", 41.104, 99.177], ["M6", 51.904, 99.177], ["M6", 62.704, 99.177], ["M6", 73.504, 99.177], ["M6", 84.304, 99.177], ["M6", 95.104, 99.177],
  ["M6", 8.704, 93.777], ["M6", 19.504, 93.777], ["M6", 30.304, 93.777], ["M6", 41.104, 93.777], ["M6", 51.904, 93.777], ["M6", 62.704, 93.777], ["M6", 73.504, 93.777], ["M6", 84.304, 93.777], ["M6", 95.104, 93.777],
  ["M6", 8.704, 88.377], ["M6", 19.504, 88.377], ["M6", 30.304, 88.377], ["M6", 41.104, 88.377], ["M6", 51.904, 88.377], ["M6", 62.704, 88.377], ["M6", 73.504, 88.377], ["M6", 84.304, 88.377], ["M6", 95.104, 88.377],
  ["M6", 8.704, 82.977], ["M6", 19.504, 82.977], ["M6", 30.304, 82.977], ["M6", 41.104, 82.977], ["M6", 51.904, 82.977], ["M6", 62.704, 82.977], ["M6", 73.504, 82.977], ["M6", 84.304, 82.977], ["M6", 95.104, 82.977],
  ["M6", 8.704, 77.577], ["M6", 19.504, 77.577], ["M6", 30.304, 77.577], ["M6", 41.104, 77.577], ["M6", 51.904, 77.577], ["M6", 62.704, 77.577], ["M6", 73.504, 77.577], ["M6", 84.304, 77.577], ["M6", 95.104, 77.577],
  ["M6", 8.704, 72.177], ["M6", 19.504, 72.177], ["M6", 30.304, 72.177], ["M6", 41.104, 72.177], ["M6", 51.904, 72.177], ["M6", 62.704, 72.177], ["M6", 73.504, 72.177], ["M6", 84.304, 72.177], ["M6", 95.104, 72.177],
  ["M6", 8.704, 66.777], ["M6", 19.504, 66.777], ["M6", 30.304, 66.777], ["M6", 41.104, 66.777], ["M6", 51.904, 66.777], ["M6", 62.704, 66.777], ["M6", 73.504, 66.777], ["M6", 84.304, 66.777], ["M6", 95.104, 66.777],
  ["M6", 8.704, 61.377], ["M6", 19.504, 61.377], ["M6", 30.304, 61.377], ["M6", 41.104, 61.377], ["M6", 51.904, 61.377], ["M6", 62.704, 61.377], ["M6", 73.504, 61.377], ["M6", 84.304, 61.377], ["M6", 95.104, 61.377],
  ["M6", 8.704, 55.977], ["M6", 19.504, 55.977], ["M6", 30.304, 55.977], ["M6", 41.104, 55.977], ["M6", 51.904, 55.977], ["M6", 62.704, 55.977], ["M6", 73.504, 55.977], ["M6", 84.304, 55.977], ["M6", 95.104, 55.977],
  ["M6", 8.704, 50.577], ["M6", 19.504, 50.577], ["M6", 30.304, 50.577], ["M6", 41.104, 50.577], ["M6", 51.904, 50.577], ["M6", 62.704, 50.577], ["M6", 73.504, 50.577], ["M6", 84.304, 50.577], ["M6", 95.104, 50.577],
  ["M6", 8.704, 45.177], ["M6", 19.504, 45.177], ["M6", 30.304, 45.177], ["M6", 41.104, 45.177], ["M6", 51.904, 45.177], ["M6", 62.704, 45.177], ["M6", 73.504, 45.177], ["M6", 84.304, 45.177], ["M6", 95.104, 45.177],
  ["M6", 8.704, 39.777], ["M6", 19.504, 39.777], ["M6", 30.304, 39.777], ["M6", 41.104, 39.777], ["M6", 51.904, 39.777], ["M6", 62.704, 39.777], ["M6", 73.504, 39.777], ["M6", 84.304, 39.777], ["M6", 95.104, 39.777],
  ["M6", 8.704, 34.377], ["M6", 19.504, 34.377], ["M6", 30.304, 34.377], ["M6", 41.104, 34.377], ["M6", 51.904, 34.377], ["M6", 62.704, 34.377], ["M6", 73.504, 34.377], ["M6", 84.304, 34.377], ["M6", 95.104, 34.377],
  ["M6", 8.704, 28.977], ["M6", 19.504, 28.977], ["M6", 30.304, 28.977], ["M6", 41.104, 28.977], ["M6", 51.904, 28.977], ["M6", 62.704, 28.977], ["M6", 73.504, 28.977], ["M6", 84.304, 28.977], ["M6", 95.104, 28.977],
  ["M6", 8.704, 23.577], ["M6", 19.504, 23.577], ["M6", 30.304, 23.577], ["M6", 41.104, 23.577], ["M6", 51.904, 23.577], ["M6", 62.704, 23.577], ["M6", 73.504, 23.577], ["M6", 84.304, 23.577], ["M6", 95.104, 23.577],
  ["M6", 8.704, 18.177], ["M6", 19.504, 18.177], ["M6", 30.304, 18.177], ["M6", 41.104, 18.177], ["M6", 51.904, 18.177], ["M6", 62.704, 18.177], ["M6", 73.504, 18.177], ["M6", 84.304, 18.177], ["M6", 95.104, 18.177],
  ["M6", 8.704, 12.777], ["M6", 19.504, 12.777], ["M6", 30.304, 12.777], ["M6", 41.104, 12.777], ["M6", 51.904, 12.777], ["M6", 62.704, 12.777], ["M6", 73.504, 12.777], ["M6", 84.304, 12.777], ["M6", 95.104, 12.777],
  ["M6", 8.704, 7.377], ["M6", 19.504, 7.377], ["M6", 30.304, 7.377], ["M6", 41.104, 7.377], ["M6", 51.904, 7.377], ["M6", 62.704, 7.377], ["M6", 73.504, 7.377], ["M6", 84.304, 7.377], ["M6", 95.104, 7.377],
  ["M6", 8.704, 1.977], ["M6", 19.504, 1.977], ["M6", 30.304, 1.977], ["M6", 41.104, 1.977], ["M6", 51.904, 1.977], ["M6", 62.704, 1.977], ["M6", 73.504, 1.977], ["M6", 84.304, 1.977], ["M6", 95.104, 1.977],
]
sources.VSS = [
  ["M6", 9.792, 271.593], ["M6", 20.592, 271.593], ["M6", 31.392, 271.593], ["M6", 42.192, 271.593], ["M6", 52.992, 271.593], ["M6", 63.792, 271.593], ["M6", 74.592, 271.593], ["M6", 85.392, 271.593], ["M6", 96.192, 271.593],
  ["M6", 9.792, 266.193], ["M6", 20.592, 266.193], ["M6", 31.392, 266.193], ["M6", 42.192, 266.193], ["M6", 52.992, 266.193], ["M6", 63.792, 266.193], ["M6", 74.592, 266.193], ["M6", 85.392, 266.193], ["M6", 96.192, 266.193],
  ["M6", 9.792, 260.793], ["M6", 20.592, 260.793], ["M6", 31.392, 260.793], ["M6", 42.192, 260.793], ["M6", 52.992, 260.793], ["M6", 63.792, 260.793], ["M6", 74.592, 260.793], ["M6", 85.392, 260.793], ["M6", 96.192, 260.793],
  ["M6", 9.792, 255.393], ["M6", 20.592, 255.393], ["M6", 31.392, 255.393], ["M6", 42.192, 255.393], ["M6", 52.992, 255.393], ["M6", 63.792, 255.393], ["M6", 74.592, 255.393], ["M6", 85.392, 255.393], ["M6", 96.192, 255.393],
  ["M6", 9.792, 249.993], ["M6", 20.592, 249.993], ["M6", 31.392, 249.993], ["M6", 42.192, 249.993], ["M6", 52.992, 249.993], ["M6", 63.792, 249.993], ["M6", 74.592, 249.993], ["M6", 85.392, 249.993], ["M6", 96.192, 249.993],
  ["M6", 9.792, 244.593], ["M6", 20.592, 244.593], ["M6", 31.392, 244.593], ["M6", 42.192, 244.593], ["M6", 52.992, 244.593], ["M6", 63.792, 244.593], ["M6", 74.592, 244.593], ["M6", 85.392, 244.593], ["M6", 96.192, 244.593],
  ["M6", 9.792, 239.193], ["M6", 20.592, 239.193], ["M6", 31.392, 239.193], ["M6", 42.192, 239.193], ["M6", 52.992, 239.193], ["M6", 63.792, 239.193], ["M6", 74.592, 239.193], ["M6", 85.392, 239.193], ["M6", 96.192, 239.193],
  ["M6", 9.792, 233.793], ["M6", 20.592, 233.793], ["M6", 31.392, 233.793], ["M6", 42.192, 233.793], ["M6", 52.992, 233.793], ["M6", 63.792, 233.793], ["M6", 74.592, 233.793], ["M6", 85.392, 233.793], ["M6", 96.192, 233.793],
  ["M6", 9.792, 228.393], ["M6", 20.592, 228.393], ["M6", 31.392, 228.393], ["M6", 42.192, 228.393], ["M6", 52.992, 228.393], ["M6", 63.792, 228.393], ["M6", 74.592, 228.393], ["M6", 85.392, 228.393], ["M6", 96.192, 228.393],
  ["M6", 9.792, 222.993], ["M6", 20.592, 222.993], ["M6", 31.392, 222.993], ["M6", 42.192, 222.993], ["M6", 52.992, 222.993], ["M6", 63.792, 222.993], ["M6", 74.592, 222.993], ["M6", 85.392, 222.993], ["M6", 96.192, 222.993],
  ["M6", 9.792, 217.593], ["M6", 20.592, 217.593], ["M6", 31.392, 217.593], ["M6", 42.192, 217.593], ["M6", 52.992, 217.593], ["M6", 63.792, 217.593], ["M6", 74.592, 217.593], ["M6", 85.392, 217.593], ["M6", 96.192, 217.593],
  ["M6", 9.792, 212.193], ["M6", 20.592, 212.193], ["M6", 31.392, 212.193], ["M6", 42.192, 212.193], ["M6", 52.992, 212.193], ["M6", 63.792, 212.193], ["M6", 74.592, 212.193], ["M6", 85.392, 212.193], ["M6", 96.192, 212.193],
  ["M6", 9.792, 206.793], ["M6", 20.592, 206.793], ["M6", 31.392, 206.793], ["M6", 42.192, 206.793], ["M6", 52.992, 206.793], ["M6", 63.792, 206.793], ["M6", 74.592, 206.793], ["M6", 85.392, 206.793], ["M6", 96.192, 206.793],
  ["M6", 9.792, 201.393], ["M6", 20.592, 201.393], ["M6", 31.392, 201.393], ["M6", 42.192, 201.393], ["M6", 52.992, 201.393], ["M6", 63.792, 201.393], ["M6", 74.592, 201.393], ["M6", 85.392, 201.393], ["M6", 96.192, 201.393],
  ["M6", 9.792, 195.993], ["M6", 20.592, 195.993], ["M6", 31.392, 195.993], ["M6", 42.192, 195.993], ["M6", 52.992, 195.993], ["M6", 63.792, 195.993], ["M6", 74.592, 195.993], ["M6", 85.392, 195.993], ["M6", 96.192, 195.993],
  ["M6", 9.792, 190.593], ["M6", 20.592, 190.593], ["M6", 31.392, 190.593], ["M6", 42.192, 190.593], ["M6", 52.992, 190.593], ["M6", 63.792, 190.593], ["M6", 74.592, 190.593], ["M6", 85.392, 190.593], ["M6", 96.192, 190.593],
  ["M6", 9.792, 185.193], ["M6", 20.592, 185.193], ["M6", 31.392, 185.193], ["M6", 42.192, 185.193], ["M6", 52.992, 185.193], ["M6", 63.792, 185.193], ["M6", 74.592, 185.193], ["M6", 85.392, 185.193], ["M6", 96.192, 185.193],
  ["M6", 9.792, 179.793], ["M6", 20.592, 179.793], ["M6", 31.392, 179.793], ["M6", 42.192, 179.793], ["M6", 52.992, 179.793], ["M6", 63.792, 179.793], ["M6", 74.592, 179.793], ["M6", 85.392, 179.793], ["M6", 96.192, 179.793],
  ["M6", 9.792, 174.393], ["M6", 20.592, 174.393], ["M6", 31.392, 174.393], ["M6", 42.192, 174.393], ["M6", 52.992, 174.393], ["M6", 63.792, 174.393], ["M6", 74.592, 174.393], ["M6", 85.392, 174.393], ["M6", 96.192, 174.393],
  ["M6", 9.792, 168.993], ["M6", 20.592, 168.993], ["M6", 31.392, 168.993], ["M6", 42.192, 168.993], ["M6", 52.992, 168.993], ["M6", 63.792, 168.993], ["M6", 74.592, 168.993], ["M6", 85.392, 168.993], ["M6", 96.192, 168.993],
  ["M6", 9.792, 163.593], ["M6", 20.592, 163.593], ["M6", 31.392, 163.593], ["M6", 42.192, 163.593], ["M6", 52.992, 163.593], ["M6", 63.792, 163.593], ["M6", 74.592, 163.593], ["M6", 85.392, 163.593], ["M6", 96.192, 163.593],
  ["M6", 9.792, 158.193], ["M6", 20.592, 158.193], ["M6", 31.392, 158.193], ["M6", 42.192, 158.193], ["M6", 52.992, 158.193], ["M6", 63.792, 158.193], ["M6", 74.592, 158.193], ["M6", 85.392, 158.193], ["M6", 96.192, 158.193],
  ["M6", 9.792, 152.793], ["M6", 20.592, 152.793], ["M6", 31.392, 152.793], ["M6", 42.192, 152.793], ["M6", 52.992, 152.793], ["M6", 63.792, 152.793], ["M6", 74.592, 152.793], ["M6", 85.392, 152.793], ["M6", 96.192, 152.793],
  ["M6", 9.792, 147.393], ["M6", 20.592, 147.393], ["M6", 31.392, 147.393], ["M6", 42.192, 147.393], ["M6", 52.992, 147.393], ["M6", 63.792, 147.393], ["M6", 74.592, 147.393], ["M6", 85.392, 147.393], ["M6", 96.192, 147.393],
  ["M6", 9.792, 141.993], ["M6", 20.592, 141.993], ["M6", 31.392, 141.993], ["M6", 42.192, 141.993], ["M6", 52.992, 141.993], ["M6", 63.792, 141.993], ["M6", 74.592, 141.993], ["M6", 85.392, 141.993], ["M6", 96.192, 141.993],
  ["M6", 9.792, 136.593], ["M6", 20.592, 136.593], ["M6", 31.392, 136.593], ["M6", 42.192, 136.593], ["M6", 52.992, 136.593], ["M6", 63.792, 136.593], ["M6", 74.592, 136.593], ["M6", 85.392, 136.593], ["M6", 96.192, 136.593],
  ["M6", 9.792, 131.193], ["M6", 20.592, 131.193], ["M6", 31.392, 131.193], ["M6", 42.192, 131.193], ["M6", 52.992, 131.193], ["M6", 63.792, 131.193], ["M6", 74.592, 131.193], ["M6", 85.392, 131.193], ["M6", 96.192, 131.193],
  ["M6", 9.792, 125.793], ["M6", 20.592, 125.793], ["M6", 31.392, 125.793], ["M6", 42.192, 125.793], ["M6", 52.992, 125.793], ["M6", 63.792, 125.793], ["M6", 74.592, 125.793], ["M6", 85.392, 125.793], ["M6", 96.192, 125.793],
  ["M6", 9.792, 120.393], ["M6", 20.592, 120.393], ["M6", 31.392, 120.393], ["M6", 42.192, 120.393], ["M6", 52.992, 120.393], ["M6", 63.792, 120.393], ["M6", 74.592, 120.393], ["M6", 85.392, 120.393], ["M6", 96.192, 120.393],
  ["M6", 9.792, 114.993], ["M6", 20.592, 114.993], ["M6", 31.392, 114.993], ["M6", 42.192, 114.993], ["M6", 52.992, 114.993], ["M6", 63.792, 114.993], ["M6", 74.592, 114.993], ["M6", 85.392, 114.993], ["M6", 96.192, 114.993],
  ["M6", 9.792, 109.593], ["M6", 20.592, 109.593], ["M6", 31.392, 109.593], ["M6", 42.192, 109.593], ["M6", 52.992, 109.593], ["M6", 63.792, 109.593], ["M6", 74.592, 109.593], ["M6", 85.392, 109.593], ["M6", 96.192, 109.593],
  ["M6", 9.792, 104.193], ["M6", 20.592, 104.193], ["M6", 31.392, 104.193], ["M6", 42.192, 104.193], ["M6", 52.992, 104.193], ["M6", 63.792, 104.193], ["M6", 74.592, 104.193], ["M6", 85.392, 104.193], ["M6", 96.192, 104.193],
  ["M6", 9.792, 98.793], ["M6", 20.592, 98.793], ["M6", 31.392, 98.793], ["M6", 42.192, 98.793], ["M6", 52.992, 98.793], ["M6", 63.792, 98.793], ["M6", 74.592, 98.793], ["M6", 85.392, 98.793], ["M6", 96.192, 98.793],
  ["M6", 9.792, 93.393], ["M6", 20.592, 93.393], ["M6", 31.392, 93.393], ["M6", 42.192, 93.393], ["M6", 52.992, 93.393], ["M6", 63.792, 93.393], ["M6", 74.592, 93.393], ["M6", 85.392, 93.393], ["M6", 96.192, 93.393],
  ["M6", 9.792, 87.993], ["M6", 20.592, 87.993], ["M6", 31.392, 87.993], ["M6", 42.192, 87.993], ["M6", 52.992, 87.993], ["M6", 63.792, 87.993], ["M6", 74.592, 87.993], ["M6", 85.392, 87.993], ["M6", 96.192, 87.993],
  ["M6", 9.792, 82.593], ["M6", 20.592, 82.593], ["M6", 31.392, 82.593], ["M6", 42.192, 82.593], ["M6", 52.992, 82.593], ["M6", 63.792, 82.593], ["M6", 74.592, 82.593], ["M6", 85.392, 82.593], ["M6", 96.192, 82.593],
  ["M6", 9.792, 77.193], ["M6", 20.592, 77.193], ["M6", 31.392, 77.193], ["M6", 42.192, 77.193], ["M6", 52.992, 77.193], ["M6", 63.792, 77.193], ["M6", 74.592, 77.193], ["M6", 85.392, 77.193], ["M6", 96.192, 77.193],
  ["M6", 9.792, 71.793], ["M6", 20.592, 71.793], ["M6", 31.392, 71.793], ["M6", 42.192, 71.793], ["M6", 52.992, 71.793], ["M6", 63.792, 71.793], ["M6", 74.592, 71.793], ["M6", 85.392, 71.793], ["M6", 96.192, 71.793],
  ["M6", 9.792, 66.393], ["M6", 20.592, 66.393], ["M6", 31.392, 66.393], ["M6", 42.192, 66.393], ["M6", 52.992, 66.393], ["M6", 63.792, 66.393], ["M6", 74.592, 66.393], ["M6", 85.392, 66.393], ["M6", 96.192, 66.393],
  ["M6", 9.792, 60.993], ["M6", 20.592, 60.993], ["M6", 31.392, 60.993], ["M6", 42.192, 60.993], ["M6", 52.992, 60.993], ["M6", 63.792, 60.993], ["M6", 74.592, 60.993], ["M6", 85.392, 60.993], ["M6", 96.192, 60.993],
  ["M6", 9.792, 55.593], ["M6", 20.592, 55.593], ["M6", 31.392, 55.593], ["M6", 42.192, 55.593], ["M6", 52.992, 55.593], ["M6", 63.792, 55.593], ["M6", 74.592, 55.593], ["M6", 85.392, 55.593], ["M6", 96.192, 55.593],
  ["M6", 9.792, 50.193], ["M6", 20.592, 50.193], ["M6", 31.392, 50.193], ["M6", 42.192, 50.193], ["M6", 52.992, 50.193], ["M6", 63.792, 50.193], ["M6", 74.592, 50.193], ["M6", 85.392, 50.193], ["M6", 96.192, 50.193],
  ["M6", 9.792, 44.793], ["M6", 20.592, 44.793], ["M6", 31.392, 44.793], ["M6", 42.192, 44.793], ["M6", 52.992, 44.793], ["M6", 63.792, 44.793], ["M6", 74.592, 44.793], ["M6", 85.392, 44.793], ["M6", 96.192, 44.793],
  ["M6", 9.792, 39.393], ["M6", 20.592, 39.393], ["M6", 31.392, 39.393], ["M6", 42.192, 39.393], ["M6", 52.992, 39.393], ["M6", 63.792, 39.393], ["M6", 74.592, 39.393], ["M6", 85.392, 39.393], ["M6", 96.192, 39.393],
  ["M6", 9.792, 33.993], ["M6", 20.592, 33.993], ["M6", 31.392, 33.993], ["M6", 42.192, 33.993], ["M6", 52.992, 33.993], ["M6", 63.792, 33.993], ["M6", 74.592, 33.993], ["M6", 85.392, 33.993], ["M6", 96.192, 33.993],
  ["M6", 9.792, 28.593], ["M6", 20.592, 28.593], ["M6", 31.392, 28.593], ["M6", 42.192, 28.593], ["M6", 52.992, 28.593], ["M6", 63.792, 28.593], ["M6", 74.592, 28.593], ["M6", 85.392, 28.593], ["M6", 96.192, 28.593],
  ["M6", 9.792, 23.193], ["M6", 20.592, 23.193], ["M6", 31.392, 23.193], ["M6", 42.192, 23.193], ["M6", 52.992, 23.193], ["M6", 63.792, 23.193], ["M6", 74.592, 23.193], ["M6", 85.392, 23.193], ["M6", 96.192, 23.193],
  ["M6", 9.792, 17.793], ["M6", 20.592, 17.793], ["M6", 31.392, 17.793], ["M6", 42.192, 17.793], ["M6", 52.992, 17.793], ["M6", 63.792, 17.793], ["M6", 74.592, 17.793], ["M6", 85.392, 17.793], ["M6", 96.192, 17.793],
  ["M6", 9.792, 12.393], ["M6", 20.592, 12.393], ["M6", 31.392, 12.393], ["M6", 42.192, 12.393], ["M6", 52.992, 12.393], ["M6", 63.792, 12.393], ["M6", 74.592, 12.393], ["M6", 85.392, 12.393], ["M6", 96.192, 12.393],
  ["M6", 9.792, 6.993], ["M6", 20.592, 6.993], ["M6", 31.392, 6.993], ["M6", 42.192, 6.993], ["M6", 52.992, 6.993], ["M6", 63.792, 6.993], ["M6", 74.592, 6.993], ["M6", 85.392, 6.993], ["M6", 96.192, 6.993],
  ["M6", 9.792, 1.593], ["M6", 20.592, 1.593], ["M6", 31.392, 1.593], ["M6", 42.192, 1.593], ["M6", 52.992, 1.593], ["M6", 63.792, 1.593], ["M6", 74.592, 1.593], ["M6", 85.392, 1.593], ["M6", 96.192, 1.593],
]

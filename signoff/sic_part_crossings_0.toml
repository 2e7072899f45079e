# ============================================================================
# sic_part_crossings_0.toml  IR feed points of partition copy 0
# ============================================================================

# Centres of the M6 to M7 vias over g_part[0] in the top's routed database
# of release 1.0, less that instance's origin (40.032, 24.3). Read from
# build/muntjac_sic/6_final.odb with OpenROAD (the top's special wires of
# VDD and VSS, vias with M6 as bottom layer inside the instance): do not
# edit, and read them again when the top's M7 straps, the channels or the
# partition's outline change.

[power]
sources.VDD = [
  ["M6", 5.248, 271.977], ["M6", 16.048, 271.977], ["M6", 26.848, 271.977], ["M6", 37.648, 271.977], ["M6", 48.448, 271.977], ["M6", 59.248, 271.977], ["M6", 70.048, 271.977], ["M6", 80.848, 271.977], ["M6", 91.648, 271.977], ["M6", 102.226, 271.977],
  ["M6", 5.248, 266.577], ["M6", 16.048, 266.577], ["M6", 26.848, 266.577], ["M6", 37.648, 266.577], ["M6", 48.448, 266.577], ["M6", 59.248, 266.577], ["M6", 70.048, 266.577], ["M6", 80.848, 266.577], ["M6", 91.648, 266.577], ["M6", 102.226, 266.577],
  ["M6", 5.248, 261.177], ["M6", 16.048, 261.177], ["M6", 26.848, 261.177], ["M6", 37.648, 261.177], ["M6", 48.448, 261.177], ["M6", 59.248, 261.177], ["M6", 70.048, 261.177], ["M6", 80.848, 261.177], ["M6", 91.648, 261.177], ["M6", 102.226, 261.177],
  ["M6", 5.248, 255.777], ["M6", 16.048, 255.777], ["M6", 26.848, 255.777], ["M6", 37.648, 255.777], ["M6", 48.448, 255.777], ["M6", 59.248, 255.777], ["M6", 70.048, 255.777], ["M6", 80.848, 255.777], ["M6", 91.648, 255.777], ["M6", 102.226, 255.777],
  ["M6", 5.248, 250.377], ["M6", 16.048, 250.377], ["M6", 26.848, 250.377], ["M6", 37.648, 250.377], ["M6", 48.448, 250.377], ["M6", 59.248, 250.377], ["M6", 70.048, 250.377], ["M6", 80.848, 250.377], ["M6", 91.648, 250.377], ["M6", 102.226, 250.377],
  ["M6", 5.248, 244.977], ["M6", 16.048, 244.977], ["M6", 26.848, 244.977], ["M6", 37.648, 244.977], ["M6", 48.448, 244.977], ["M6", 59.248, 244.977], ["M6", 70.048, 244.977], ["M6", 80.848, 244.977], ["M6", 91.648, 244.977], ["M6", 102.226, 244.977],
  ["M6", 5.248, 239.577], ["M6", 16.048, 239.577], ["M6", 26.848, 239.577], ["M6", 37.648, 239.577], ["M6", 48.448, 239.577], ["M6", 59.248, 239.577], ["M6", 70.048, 239.577], ["M6", 80.848, 239.577], ["M6", 91.648, 239.577], ["M6", 102.226, 239.577],
  ["M6", 5.248, 234.177], ["M6", 16.048, 234.177], ["M6", 26.848, 234.177], ["M6", 37.648, 234.177], ["M6", 48.448, 234.177], ["M6", 59.248, 234.177], ["M6", 70.048, 234.177], ["M6", 80.848, 234.177], ["M6", 91.648, 234.177], ["M6", 102.226, 234.177],
  ["M6", 5.248, 228.777], ["M6", 16.048, 228.777], ["M6", 26.848, 228.777], ["M6", 37.648, 228.777], ["M6", 48.448, 228.777], ["M6", 59.248, 228.777], ["M6", 70.048, 228.777], ["M6", 80.848, 228.777], ["M6", 91.648, 228.777], ["M6", 102.226, 228.777],
  ["M6", 5.248, 223.377], ["M6", 16.048, 223.377], ["M6", 26.848, 223.377], ["M6", 37.648, 223.377], ["M6", 48.448, 223.377], ["M6", 59.248, 223.377], ["M6", 70.048, 223.377], ["M6", 80.848, 223.377], ["M6", 91.648, 223.377], ["M6", 102.226, 223.377],
  ["M6", 5.248, 217.977], ["M6", 16.048, 217.977], ["M6", 26.848, 217.977], ["M6", 37.648, 217.977], ["M6", 48.448, 217.977], ["M6", 59.248, 217.977], ["M6", 70.048, 217.977], ["M6", 80.848, 217.977], ["M6", 91.648, 217.977], ["M6", 102.226, 217.977],
  ["M6", 5.248, 212.577], ["M6", 16.048, 212.577], ["M6", 26.848, 212.577], ["M6", 37.648, 212.577], ["M6", 48.448, 212.577], ["M6", 59.248, 212.577], ["M6", 70.048, 212.577], ["M6", 80.848, 212.577], ["M6", 91.648, 212.577], ["M6", 102.226, 212.577],
  ["M6", 5.248, 207.177], ["M6", 16.048, 207.177], ["M6", 26.848, 207.177], ["M6", 37.648, 207.177], ["M6", 48.448, 207.177], ["M6", 59.248, 207.177], ["M6", 70.048, 207.177], ["M6", 80.848, 207.177], ["M6", 91.648, 207.177], ["M6", 102.226, 207.177],
  ["M6", 5.248, 201.777], ["M6", 16.048, 201.777], ["M6", 26.848, 201.777], ["M6", 37.648, 201.777], ["M6", 48.448, 201.777], ["M6", 59.248, 201.777], ["M6", 70.048, 201.777], ["M6", 80.848, 201.777], ["M6", 91.648, 201.777], ["M6", 102.226, 201.777],
  ["M6", 5.248, 196.377], ["M6", 16.048, 196.377], ["M6", 26.848, 196.377], ["M6", 37.648, 196.377], ["M6", 48.448, 196.377], ["M6", 59.248, 196.377], ["M6", 70.048, 196.377], ["M6", 80.848, 196.377], ["M6", 91.648, 196.377], ["M6", 102.226, 196.377],
  ["M6", 5.248, 190.977], ["M6", 16.048, 190.977], ["M6", 26.848, 190.977], ["M6", 37.648, 190.977], ["M6", 48.448, 190.977], ["M6", 59.248, 190.977], ["M6", 70.048, 190.977], ["M6", 80.848, 190.977], ["M6", 91.648, 190.977], ["M6", 102.226, 190.977],
  ["M6", 5.248, 185.577], ["M6", 16.048, 185.577], ["M6", 26.848, 185.577], ["M6", 37.648, 185.577], ["M6", 48.448, 185.577], ["M6", 59.248, 185.577], ["M6", 70.048, 185.577], ["M6", 80.848, 185.577], ["M6", 91.648, 185.577], ["M6", 102.226, 185.577],
  ["M6", 5.248, 180.177], ["M6", 16.048, 180.177], ["M6", 26.848, 180.177], ["M6", 37.648, 180.177], ["M6", 48.448, 180.177], ["M6", 59.248, 180.177], ["M6", 70.048, 180.177], ["M6", 80.848, 180.177], ["M6", 91.648, 180.177], ["M6", 102.226, 180.177],
  ["M6", 5.248, 174.777], ["M6", 16.048, 174.777], ["M6", 26.848, 174.777], ["M6", 37.648, 174.777], ["M6", 48.448, 174.777], ["M6", 59.248, 174.777], ["M6", 70.048, 174.777], ["M6", 80.848, 174.777], ["M6", 91.648, 174.777], ["M6", 102.226, 174.777],
  ["M6", 5.248, 169.377], ["M6", 16.048, 169.377], ["M6", 26.848, 169.377], ["M6", 37.648, 169.377], ["M6", 48.448, 169.377], ["M6", 59.248, 169.377], ["M6", 70.048, 169.377], ["M6", 80.848, 169.377], ["M6", 91.648, 169.377], ["M6", 102.226, 169.377],
  ["M6", 5.248, 163.977], ["M6", 16.048, 163.977], ["M6", 26.848, 163.977], ["M6", 37.648, 163.977], ["M6", 48.448, 163.977], ["M6", 59.248, 163.977], ["M6", 70.048, 163.977], ["M6", 80.848, 163.977], ["M6", 91.648, 163.977], ["M6", 102.226, 163.977],
  ["M6", 5.248, 158.577], ["M6", 16.048, 158.577], ["M6", 26.848, 158.577], ["M6", 37.648, 158.577], ["M6", 48.448, 158.577], ["M6", 59.248, 158.577], ["M6", 70.048, 158.577], ["M6", 80.848, 158.577], ["M6", 91.648, 158.577], ["M6", 102.226, 158.577],
  ["M6", 5.248, 153.177], ["M6", 16.048, 153.177], ["M6", 26.848, 153.177], ["M6", 37.648, 153.177], ["M6", 48.448, 153.177], ["M6", 59.248, 153.177], ["M6", 70.048, 153.177], ["M6", 80.848, 153.177], ["M6", 91.648, 153.177], ["M6", 102.226, 153.177],
  ["M6", 5.248, 147.777], ["M6", 16.048, 147.777], ["M6", 26.848, 147.777], ["M6", 37.648, 147.777], ["M6", 48.448, 147.777], ["M6", 59.248, 147.777], ["M6", 70.048, 147.777], ["M6", 80.848, 147.777], ["M6", 91.648, 147.777], ["M6", 102.226, 147.777],
  ["M6", 5.248, 142.377], ["M6", 16.048, 142.377], ["M6", 26.848, 142.377], ["M6", 37.648, 142.377], ["M6", 48.448, 142.377], ["M6", 59.248, 142.377], ["M6", 70.048, 142.377], ["M6", 80.848, 142.377], ["M6", 91.648, 142.377], ["M6", 102.226, 142.377],
  ["M6", 5.248, 136.977], ["M6", 16.048, 136.977], ["M6", 26.848, 136.977], ["M6", 37.648, 136.977], ["M6", 48.448, 136.977], ["M6", 59.248, 136.977], ["M6", 70.048, 136.977], ["M6", 80.848, 136.977], ["M6", 91.648, 136.977], ["M6", 102.226, 136.977],
  ["M6", 5.248, 131.577], ["M6", 16.048, 131.577], ["M6", 26.848, 131.577], ["M6", 37.648, 131.577], ["M6", 48.448, 131.577], ["M6", 59.248, 131.577], ["M6", 70.048, 131.577], ["M6", 80.848, 131.577], ["M6", 91.648, 131.577], ["M6", 102.226, 131.577],
  ["M6", 5.248, 126.177], ["M6", 16.048, 126.177], ["M6", 26.848, 126.177], ["M6", 37.648, 126.177], ["M6", 48.448, 126.177], ["M6", 59.248, 126.177], ["M6", 70.048, 126.177], ["M6", 80.848, 126.177], ["M6", 91.648, 126.177], ["M6", 102.226, 126.177],
  ["M6", 5.248, 120.777], ["M6", 16.048, 120.777], ["M6", 26.848, 120.777], ["M6", 37.648, 120.777], ["M6", 48.448, 120.777], ["M6", 59.248, 120.777], ["M6", 70.048, 120.777], ["M6", 80.848, 120.777], ["M6", 91.648, 120.777], ["M6", 102.226, 120.777],
  ["M6", 5.248, 115.377], ["M6", 16.048, 115.377], ["M6", 26.848, 115.377], ["M6", 37.648, 115.377], ["M6", 48.448, 115.377], ["M6", 59.248, 115.377], ["M6", 70.048, 115.377], ["M6", 80.848, 115.377], ["M6", 91.648, 115.377], ["M6", 102.226, 115.377],
  ["M6", 5.248, 109.977], ["M6", 16.048, 109.977], ["M6", 26.848, 109.977], ["M6", 37.648, 109.977], ["M6", 48.448, 109.977], ["M6", 59.248, 109.977], ["M6", 70.048, 109.977], ["M6", 80.848, 109.977], ["M6", 91.648, 109.977], ["M6", 102.226, 109.977],
  ["M6", 5.248, 104.577], ["M6", 16.048, 104.577], ["M6", 26.848, 104.577], ["M6", 37.648, 104.577], ["M6", 48.448, 104.577], ["M6", 59.248, 104.577], ["M6", 70.048, 104.577], ["M6", 80.848, 104.577], ["M6", 91.648, 104.577], ["M6", 102.226, 104.577],
  ["M6", 5.248, 99.177], ["M6", 16.048, 99.177], ["M6", 26.848, 99.177], ["M6", 37.648, 99.177], ["M6", 48.448, 99.177], ["M6", 59.248, 99.177], ["M6", 70.048, 99.177], ["M6", 80.848, 99.177], ["M6", 91.648, 99.177], ["M6", 102.226, 99.177],
  ["M6", 5.248, 93.777], ["M6", 16.048, 93.777], ["M6", 26.848, 93.777], ["M6", 37.648, 93.777], ["M6", 48.448, 93.777], ["M6", 59.248, 93.777], ["M6", 70.048, 93.777], ["M6", 80.848, 93.777], ["M6", 91.648, 93.777], ["M6", 102.226, 93.777],
  ["M6", 5.248, 88.377], ["M6", 16.048, 88.377], ["M6", 26.848, 88.377], ["M6", 37.648, 88.377], ["M6", 48.448, 88.377], ["M6", 59.248, 88.377], ["M6", 70.048, 88.377], ["M6", 80.848, 88.377], ["M6", 91.648, 88.377], ["M6", 102.226, 88.377],
  ["M6", 5.248, 82.977], ["M6", 16.048, 82.977], ["M6", 26.848, 82.977], ["M6", 37.648, 82.977], ["M6", 48.448, 82.977], ["M6", 59.248, 82.977], ["M6", 70.048, 82.977], ["M6", 80.848, 82.977], ["M6", 91.648, 82.977], ["M6", 102.226, 82.977],
  ["M6", 5.248, 77.577], ["M6", 16.048, 77.577], ["M6", 26.848, 77.577], ["M6", 37.648, 77.577], ["M6", 48.448, 77.577], ["M6", 59.248, 77.577], ["M6", 70.048, 77.577], ["M6", 80.848, 77.577], ["M6", 91.648, 77.577], ["M6", 102.226, 77.577],
  ["M6", 5.248, 72.177], ["M6", 16.048, 72.177], ["M6", 26.848, 72.177], ["M6", 37.648, 72.177], ["M6", 48.448, 72.177], ["M6", 59.248, 72.177], ["M6", 70.048, 72.177], ["M6", 80.848, 72.177], ["M6", 91.648, 72.177], ["M6", 102.226, 72.177],
  ["M6", 5.248, 66.777], ["M6", 16.048, 66.777], ["M6", 26.848, 66.777], ["M6", 37.648, 66.777], ["M6", 48.448, 66.777], ["M6", 59.248, 66.777], ["M6", 70.048, 66.777], ["M6", 80.848, 66.777], ["M6", 91.648, 66.777], ["M6", 102.226, 66.777],
  ["M6", 5.248, 61.377], ["M6", 16.048, 61.377], ["M6", 26.848, 61.377], ["M6", 37.648, 61.377], ["M6", 48.448, 61.377], ["M6", 59.248, 61.377], ["M6", 70.048, 61.377], ["M6", 80.848, 61.377], ["M6", 91.648, 61.377], ["M6", 102.226, 61.377],
  ["M6", 5.248, 55.977], ["M6", 16.048, 55.977], ["M6", 26.848, 55.977], ["M6", 37.648, 55.977], ["M6", 48.448, 55.977], ["M6", 59.248, 55.977], ["M6", 70.048, 55.977], ["M6", 80.848, 55.977], ["M6", 91.648, 55.977], ["M6", 102.226, 55.977],
  ["M6", 5.248, 50.577], ["M6", 16.048, 50.577], ["M6", 26.848, 50.577], ["M6", 37.648, 50.577], ["M6", 48.448, 50.577], ["M6", 59.248, 50.577], ["M6", 70.048, 50.577], ["M6", 80.848, 50.577], ["M6", 91.648, 50.577], ["M6", 102.226, 50.577],
  ["M6", 5.248, 45.177], ["M6", 16.048, 45.177], ["M6", 26.848, 45.177], ["M6", 37.648, 45.177], ["M6", 48.448, 45.177], ["M6", 59.248, 45.177], ["M6", 70.048, 45.177], ["M6", 80.848, 45.177], ["M6", 91.648, 45.177], ["M6", 102.226, 45.177],
  ["M6", 5.248, 39.777], ["M6", 16.048, 39.777], ["M6", 26.848, 39.777], ["M6", 37.648, 39.777], ["M6", 48.448, 39.777], ["M6", 59.248, 39.777], ["M6", 70.048, 39.777], ["M6", 80.848, 39.777], ["M6", 91.648, 39.777], ["M6", 102.226, 39.777],
  ["M6", 5.248, 34.377], ["M6", 16.048, 34.377], ["M6", 26.848, 34.377], ["M6", 37.648, 34.377], ["M6", 48.448, 34.377], ["M6", 59.248, 34.377], ["M6", 70.048, 34.377], ["M6", 80.848, 34.377], ["M6", 91.648, 34.377], ["M6", 102.226, 34.377],
  ["M6", 5.248, 28.977], ["M6", 16.048, 28.977], ["M6", 26.848, 28.977], ["M6", 37.648, 28.977], ["M6", 48.448, 28.977], ["M6", 59.248, 28.977], ["M6", 70.048, 28.977], ["M6", 80.848, 28.977], ["M6", 91.648, 28.977], ["M6", 102.226, 28.977],
  ["M6", 5.248, 23.577], ["M6", 16.048, 23.577], ["M6", 26.848, 23.577], ["M6", 37.648, 23.577], ["M6", 48.448, 23.577], ["M6", 59.248, 23.577], ["M6", 70.048, 23.577], ["M6", 80.848, 23.577], ["M6", 91.648, 23.577], ["M6", 102.226, 23.577],
  ["M6", 5.248, 18.177], ["M6", 16.048, 18.177], ["M6", 26.848, 18.177], ["M6", 37.648, 18.177], ["M6", 48.448, 18.177], ["M6", 59.248, 18.177], ["M6", 70.048, 18.177], ["M6", 80.848, 18.177], ["M6", 91.648, 18.177], ["M6", 102.226, 18.177],
  ["M6", 5.248, 12.777], ["M6", 16.048, 12.777], ["M6", 26.848, 12.777], ["M6", 37.648, 12.777], ["M6", 48.448, 12.777], ["M6", 59.248, 12.777], ["M6", 70.048, 12.777], ["M6", 80.848, 12.777], ["M6", 91.648, 12.777], ["M6", 102.226, 12.777],
  ["M6", 5.248, 7.377], ["M6", 16.048, 7.377], ["M6", 26.848, 7.377], ["M6", 37.648, 7.377], ["M6", 48.448, 7.377], ["M6", 59.248, 7.377], ["M6", 70.048, 7.377], ["M6", 80.848, 7.377], ["M6", 91.648, 7.377], ["M6", 102.226, 7.377],
  ["M6", 5.248, 1.977], ["M6", 16.048, 1.977], ["M6", 26.848, 1.977], ["M6", 37.648, 1.977], ["M6", 48.448, 1.977], ["M6", 59.248, 1.977], ["M6", 70.048, 1.977], ["M6", 80.848, 1.977], ["M6", 91.648, 1.977], ["M6", 102.226, 1.977],
]
sources.VSS = [
  ["M6", 6.336, 271.593], ["M6", 17.136, 271.593], ["M6", 27.936, 271.593], ["M6", 38.736, 271.593], ["M6", 49.536, 271.593], ["M6", 60.336, 271.593], ["M6", 71.136, 271.593], ["M6", 81.936, 271.593], ["M6", 92.736, 271.593],
  ["M6", 6.336, 266.193], ["M6", 17.136, 266.193], ["M6", 27.936, 266.193], ["M6", 38.736, 266.193], ["M6", 49.536, 266.193], ["M6", 60.336, 266.193], ["M6", 71.136, 266.193], ["M6", 81.936, 266.193], ["M6", 92.736, 266.193],
  ["M6", 6.336, 260.793], ["M6", 17.136, 260.793], ["M6", 27.936, 260.793], ["M6", 38.736, 260.793], ["M6", 49.536, 260.793], ["M6", 60.336, 260.793], ["M6", 71.136, 260.793], ["M6", 81.936, 260.793], ["M6", 92.736, 260.793],
  ["M6", 6.336, 255.393], ["M6", 17.136, 255.393], ["M6", 27.936, 255.393], ["M6", 38.736, 255.393], ["M6", 49.536, 255.393], ["M6", 60.336, 255.393], ["M6", 71.136, 255.393], ["M6", 81.936, 255.393], ["M6", 92.736, 255.393],
  ["M6", 6.336, 249.993], ["M6", 17.136, 249.993], ["M6", 27.936, 249.993], ["M6", 38.736, 249.993], ["M6", 49.536, 249.993], ["M6", 60.336, 249.993], ["M6", 71.136, 249.993], ["M6", 81.936, 249.993], ["M6", 92.736, 249.993],
  ["M6", 6.336, 244.593], ["M6", 17.136, 244.593], ["M6", 27.936, 244.593], ["M6", 38.736, 244.593], ["M6", 49.536, 244.593], ["M6", 60.336, 244.593], ["M6", 71.136, 244.593], ["M6", 81.936, 244.593], ["M6", 92.736, 244.593],
  ["M6", 6.336, 239.193], ["M6", 17.136, 239.193], ["M6", 27.936, 239.193], ["M6", 38.736, 239.193], ["M6", 49.536, 239.193], ["M6", 60.336, 239.193], ["M6", 71.136, 239.193], ["M6", 81.936, 239.193], ["M6", 92.736, 239.193],
  ["M6", 6.336, 233.793], ["M6", 17.136, 233.793], ["M6", 27.936, 233.793], ["M6", 38.736, 233.793], ["M6", 49.536, 233.793], ["M6", 60.336, 233.793], ["M6", 71.136, 233.793], ["M6", 81.936, 233.793], ["M6", 92.736, 233.793],
  ["M6", 6.336, 228.393], ["M6", 17.136, 228.393], ["M6", 27.936, 228.393], ["M6", 38.736, 228.393], ["M6", 49.536, 228.393], ["M6", 60.336, 228.393], ["M6", 71.136, 228.393], ["M6", 81.936, 228.393], ["M6", 92.736, 228.393],
  ["M6", 6.336, 222.993], ["M6", 17.136, 222.993], ["M6", 27.936, 222.993], ["M6", 38.736, 222.993], ["M6", 49.536, 222.993], ["M6", 60.336, 222.993], ["M6", 71.136, 222.993], ["M6", 81.936, 222.993], ["M6", 92.736, 222.993],
  ["M6", 6.336, 217.593], ["M6", 17.136, 217.593], ["M6", 27.936, 217.593], ["M6", 38.736, 217.593], ["M6", 49.536, 217.593], ["M6", 60.336, 217.593], ["M6", 71.136, 217.593], ["M6", 81.936, 217.593], ["M6", 92.736, 217.593],
  ["M6", 6.336, 212.193], ["M6", 17.136, 212.193], ["M6", 27.936, 212.193], ["M6", 38.736, 212.193], ["M6", 49.536, 212.193], ["M6", 60.336, 212.193], ["M6", 71.136, 212.193], ["M6", 81.936, 212.193], ["M6", 92.736, 212.193],
  ["M6", 6.336, 206.793], ["M6", 17.136, 206.793], ["M6", 27.936, 206.793], ["M6", 38.736, 206.793], ["M6", 49.536, 206.793], ["M6", 60.336, 206.793], ["M6", 71.136, 206.793], ["M6", 81.936, 206.793], ["M6", 92.736, 206.793],
  ["M6", 6.336, 201.393], ["M6", 17.136, 201.393], ["M6", 27.936, 201.393], ["M6", 38.736, 201.393], ["M6", 49.536, 201.393], ["M6", 60.336, 201.393], ["M6", 71.136, 201.393], ["M6", 81.936, 201.393], ["M6", 92.736, 201.393],
  ["M6", 6.336, 195.993], ["M6", 17.136, 195.993], ["M6", 27.936, 195.993], ["M6", 38.736, 195.993], ["M6", 49.536, 195.993], ["M6", 60.336, 195.993], ["M6", 71.136, 195.993], ["M6", 81.936, 195.993], ["M6", 92.736, 195.993],
  ["M6", 6.336, 190.593], ["M6", 17.136, 190.593], ["M6", 27.936, 190.593], ["M6", 38.736, 190.593], ["M6", 49.536, 190.593], ["M6", 60.336, 190.593], ["M6", 71.136, 190.593], ["M6", 81.936, 190.593], ["M6", 92.736, 190.593],
  ["M6", 6.336, 185.193], ["M6", 17.136, 185.193], ["M6", 27.936, 185.193], ["M6", 38.736, 185.193], ["M6", 49.536, 185.193], ["M6", 60.336, 185.193], ["M6", 71.136, 185.193], ["M6", 81.936, 185.193], ["M6", 92.736, 185.193],
  ["M6", 6.336, 179.793], ["M6", 17.136, 179.793], ["M6", 27.936, 179.793], ["M6", 38.736, 179.793], ["M6", 49.536, 179.793], ["M6", 60.336, 179.793], ["M6", 71.136, 179.793], ["M6", 81.936, 179.793], ["M6", 92.736, 179.793],
  ["M6", 6.336, 174.393], ["M6", 17.136, 174.393], ["M6", 27.936, 174.393], ["M6", 38.736, 174.393], ["M6", 49.536, 174.393], ["M6", 60.336, 174.393], ["M6", 71.136, 174.393], ["M6", 81.936, 174.393], ["M6", 92.736, 174.393],
  ["M6", 6.336, 168.993], ["M6", 17.136, 168.993], ["M6", 27.936, 168.993], ["M6", 38.736, 168.993], ["M6", 49.536, 168.993], ["M6", 60.336, 168.993], ["M6", 71.136, 168.993], ["M6", 81.936, 168.993], ["M6", 92.736, 168.993],
  ["M6", 6.336, 163.593], ["M6", 17.136, 163.593], ["M6", 27.936, 163.593], ["M6", 38.736, 163.593], ["M6", 49.536, 163.593], ["M6", 60.336, 163.593], ["M6", 71.136, 163.593], ["M6", 81.936, 163.593], ["M6", 92.736, 163.593],
  ["M6", 6.336, 158.193], ["M6", 17.136, 158.193], ["M6", 27.936, 158.193], ["M6", 38.736, 158.193], ["M6", 49.536, 158.193], ["M6", 60.336, 158.193], ["M6", 71.136, 158.193], ["M6", 81.936, 158.193], ["M6", 92.736, 158.193],
  ["M6", 6.336, 152.793], ["M6", 17.136, 152.793], ["M6", 27.936, 152.793], ["M6", 38.736, 152.793], ["M6", 49.536, 152.793], ["M6", 60.336, 152.793], ["M6", 71.136, 152.793], ["M6", 81.936, 152.793], ["M6", 92.736, 152.793],
  ["M6", 6.336, 147.393], ["M6", 17.136, 147.393], ["M6", 27.936, 147.393], ["M6", 38.736, 147.393], ["M6", 49.536, 147.393], ["M6", 60.336, 147.393], ["M6", 71.136, 147.393], ["M6", 81.936, 147.393], ["M6", 92.736, 147.393],
  ["M6", 6.336, 141.993], ["M6", 17.136, 141.993], ["M6", 27.936, 141.993], ["M6", 38.736, 141.993], ["M6", 49.536, 141.993], ["M6", 60.336, 141.993], ["M6", 71.136, 141.993], ["M6", 81.936, 141.993], ["M6", 92.736, 141.993],
  ["M6", 6.336, 136.593], ["M6", 17.136, 136.593], ["M6", 27.936, 136.593], ["M6", 38.736, 136.593], ["M6", 49.536, 136.593], ["M6", 60.336, 136.593], ["M6", 71.136, 136.593], ["M6", 81.936, 136.593], ["M6", 92.736, 136.593],
  ["M6", 6.336, 131.193], ["M6", 17.136, 131.193], ["M6", 27.936, 131.193], ["M6", 38.736, 131.193], ["M6", 49.536, 131.193], ["M6", 60.336, 131.193], ["M6", 71.136, 131.193], ["M6", 81.936, 131.193], ["M6", 92.736, 131.193],
  ["M6", 6.336, 125.793], ["M6", 17.136, 125.793], ["M6", 27.936, 125.793], ["M6", 38.736, 125.793], ["M6", 49.536, 125.793], ["M6", 60.336, 125.793], ["M6", 71.136, 125.793], ["M6", 81.936, 125.793], ["M6", 92.736, 125.793],
  ["M6", 6.336, 120.393], ["M6", 17.136, 120.393], ["M6", 27.936, 120.393], ["M6", 38.736, 120.393], ["M6", 49.536, 120.393], ["M6", 60.336, 120.393], ["M6", 71.136, 120.393], ["M6", 81.936, 120.393], ["M6", 92.736, 120.393],
  ["M6", 6.336, 114.993], ["M6", 17.136, 114.993], ["M6", 27.936, 114.993], ["M6", 38.736, 114.993], ["M6", 49.536, 114.993], ["M6", 60.336, 114.993], ["M6", 71.136, 114.993], ["M6", 81.936, 114.993], ["M6", 92.736, 114.993],
  ["M6", 6.336, 109.593], ["M6", 17.136, 109.593], ["M6", 27.936, 109.593], ["M6", 38.736, 109.593], ["M6", 49.536, 109.593], ["M6", 60.336, 109.593], ["M6", 71.136, 109.593], ["M6", 81.936, 109.593], ["M6", 92.736, 109.593],
  ["M6", 6.336, 104.193], ["M6", 17.136, 104.193], ["M6", 27.936, 104.193], ["M6", 38.736, 104.193], ["M6", 49.536, 104.193], ["M6", 60.336, 104.193], ["M6", 71.136, 104.193], ["M6", 81.936, 104.193], ["M6", 92.736, 104.193],
  ["M6", 6.336, 98.793], ["M6", 17.136, 98.793], ["M6", 27.936, 98.793], ["M6", 38.736, 98.793], ["M6", 49.536, 98.793], ["M6", 60.336, 98.793], ["M6", 71.136, 98.793], ["M6", 81.936, 98.793], ["M6", 92.736, 98.793],
  ["M6", 6.336, 93.393], ["M6", 17.136, 93.393], ["M6", 27.936, 93.393], ["M6", 38.736, 93.393], ["M6", 49.536, 93.393], ["M6", 60.336, 93.393], ["M6", 71.136, 93.393], ["M6", 81.936, 93.393], ["M6", 92.736, 93.393],
  ["M6", 6.336, 87.993], ["M6", 17.136, 87.993], ["M6", 27.936, 87.993], ["M6", 38.736, 87.993], ["M6", 49.536, 87.993], ["M6", 60.336, 87.993], ["M6", 71.136, 87.993], ["M6", 81.936, 87.993], ["M6", 92.736, 87.993],
  ["M6", 6.336, 82.593], ["M6", 17.136, 82.593], ["M6", 27.936, 82.593], ["M6", 38.736, 82.593], ["M6", 49.536, 82.593], ["M6", 60.336, 82.593], ["M6", 71.136, 82.593], ["M6", 81.936, 82.593], ["M6", 92.736, 82.593],
  ["M6", 6.336, 77.193], ["M6", 17.136, 77.193], ["M6", 27.936, 77.193], ["M6", 38.736, 77.193], ["M6", 49.536, 77.193], ["M6", 60.336, 77.193], ["M6", 71.136, 77.193], ["M6", 81.936, 77.193], ["M6", 92.736, 77.193],
  ["M6", 6.336, 71.793], ["M6", 17.136, 71.793], ["M6", 27.936, 71.793], ["M6", 38.736, 71.793], ["M6", 49.536, 71.793], ["M6", 60.336, 71.793], ["M6", 71.136, 71.793], ["M6", 81.936, 71.793], ["M6", 92.736, 71.793],
  ["M6", 6.336, 66.393], ["M6", 17.136, 66.393], ["M6", 27.936, 66.393], ["M6", 38.736, 66.393], ["M6", 49.536, 66.393], ["M6", 60.336, 66.393], ["M6", 71.136, 66.393], ["M6", 81.936, 66.393], ["M6", 92.736, 66.393],
  ["M6", 6.336, 60.993], ["M6", 17.136, 60.993], ["M6", 27.936, 60.993], ["M6", 38.736, 60.993], ["M6", 49.536, 60.993], ["M6", 60.336, 60.993], ["M6", 71.136, 60.993], ["M6", 81.936, 60.993], ["M6", 92.736, 60.993],
  ["M6", 6.336, 55.593], ["M6", 17.136, 55.593], ["M6", 27.936, 55.593], ["M6", 38.736, 55.593], ["M6", 49.536, 55.593], ["M6", 60.336, 55.593], ["M6", 71.136, 55.593], ["M6", 81.936, 55.593], ["M6", 92.736, 55.593],
  ["M6", 6.336, 50.193], ["M6", 17.136, 50.193], ["M6", 27.936, 50.193], ["M6", 38.736, 50.193], ["M6", 49.536, 50.193], ["M6", 60.336, 50.193], ["M6", 71.136, 50.193], ["M6", 81.936, 50.193], ["M6", 92.736, 50.193],
  ["M6", 6.336, 44.793], ["M6", 17.136, 44.793], ["M6", 27.936, 44.793], ["M6", 38.736, 44.793], ["M6", 49.536, 44.793], ["M6", 60.336, 44.793], ["M6", 71.136, 44.793], ["M6", 81.936, 44.793], ["M6", 92.736, 44.793],
  ["M6", 6.336, 39.393], ["M6", 17.136, 39.393], ["M6", 27.936, 39.393], ["M6", 38.736, 39.393], ["M6", 49.536, 39.393], ["M6", 60.336, 39.393], ["M6", 71.136, 39.393], ["M6", 81.936, 39.393], ["M6", 92.736, 39.393],
  ["M6", 6.336, 33.993], ["M6", 17.136, 33.993], ["M6", 27.936, 33.993], ["M6", 38.736, 33.993], ["M6", 49.536, 33.993], ["M6", 60.336, 33.993], ["M6", 71.136, 33.993], ["M6", 81.936, 33.993], ["M6", 92.736, 33.993],
  ["M6", 6.336, 28.593], ["M6", 17.136, 28.593], ["M6", 27.936, 28.593], ["M6", 38.736, 28.593], ["M6", 49.536, 28.593], ["M6", 60.336, 28.593], ["M6", 71.136, 28.593], ["M6", 81.936, 28.593], ["M6", 92.736, 28.593],
  ["M6", 6.336, 23.193], ["M6", 17.136, 23.193], ["M6", 27.936, 23.193], ["M6", 38.736, 23.193], ["M6", 49.536, 23.193], ["M6", 60.336, 23.193], ["M6", 71.136, 23.193], ["M6", 81.936, 23.193], ["M6", 92.736, 23.193],
  ["M6", 6.336, 17.793], ["M6", 17.136, 17.793], ["M6", 27.936, 17.793], ["M6", 38.736, 17.793], ["M6", 49.536, 17.793], ["M6", 60.336, 17.793], ["M6", 71.136, 17.793], ["M6", 81.936, 17.793], ["M6", 92.736, 17.793],
  ["M6", 6.336, 12.393], ["M6", 17.136, 12.393], ["M6", 27.936, 12.393], ["M6", 38.736, 12.393], ["M6", 49.536, 12.393], ["M6", 60.336, 12.393], ["M6", 71.136, 12.393], ["M6", 81.936, 12.393], ["M6", 92.736, 12.393],
  ["M6", 6.336, 6.993], ["M6", 17.136, 6.993], ["M6", 27.936, 6.993], ["M6", 38.736, 6.993], ["M6", 49.536, 6.993], ["M6", 60.336, 6.993], ["M6", 71.136, 6.993], ["M6", 81.936, 6.993], ["M6", 92.736, 6.993],
  ["M6", 6.336, 1.593], ["M6", 17.136, 1.593], ["M6", 27.936, 1.593], ["M6", 38.736, 1.593], ["M6", 49.536, 1.593], ["M6", 60.336, 1.593], ["M6", 71.136, 1.593], ["M6", 81.936, 1.593], ["M6", 92.736, 1.593],
]

# ============================================================================
# sic_part_crossings_2.toml  IR feed points of partition copy 2
# ============================================================================

# Centres of the M6 to M7 vias over g_part[2] in the top's routed database
# of release 1.0, less that instance's origin (270.72, 24.3). Read from
# build/muntjac_sic/6_final.odb with OpenROAD (the top's special wires of
# VDD and VSS, vias with M6 as bottom layer inside the instance): do not
# edit, and read them again when the top's M7 straps, the channels or the
# partition's outline change.

[power]
sources.VDD = [
  ["M6", 1.360, 271.977], ["M6", 12.160, 271.977], ["M6", 22.960, 271.977], ["M6", 33.760, 271.977], ["M6", 44.560, 271.977], ["M6", 55.360, 271.977], ["M6", 66.160, 271.977], ["M6", 76.960, 271.977], ["M6", 87.760, 271.977], ["M6", 98.560, 271.977],
  ["M6", 1.360, 266.577], ["M6", 12.160, 266.577], ["M6", 22.960, 266.577], ["M6", 33.760, 266.577], ["M6", 44.560, 266.577], ["M6", 55.360, 266.577], ["M6", 66.160, 266.577], ["M6", 76.960, 266.577], ["M6", 87.760, 266.577], ["M6", 98.560, 266.577],
  ["M6", 1.360, 261.177], ["M6", 12.160, 261.177], ["M6", 22.960, 261.177], ["M6", 33.760, 261.177], ["M6", 44.560, 261.177], ["M6", 55.360, 261.177], ["M6", 66.160, 261.177], ["M6", 76.960, 261.177], ["M6", 87.760, 261.177], ["M6", 98.560, 261.177],
  ["M6", 1.360, 255.777], ["M6", 12.160, 255.777], ["M6", 22.960, 255.777], ["M6", 33.760, 255.777], ["M6", 44.560, 255.777], ["M6", 55.360, 255.777], ["M6", 66.160, 255.777], ["M6", 76.960, 255.777], ["M6", 87.760, 255.777], ["M6", 98.560, 255.777],
  ["M6", 1.360, 250.377], ["M6", 12.160, 250.377], ["M6", 22.960, 250.377], ["M6", 33.760, 250.377], ["M6", 44.560, 250.377], ["M6", 55.360, 250.377], ["M6", 66.160, 250.377], ["M6", 76.960, 250.377], ["M6", 87.760, 250.377], ["M6", 98.560, 250.377],
  ["M6", 1.360, 244.977], ["M6", 12.160, 244.977], ["M6", 22.960, 244.977], ["M6", 33.760, 244.977], ["M6", 44.560, 244.977], ["M6", 55.360, 244.977], ["M6", 66.160, 244.977], ["M6", 76.960, 244.977], ["M6", 87.760, 244.977], ["M6", 98.560, 244.977],
  ["M6", 1.360, 239.577], ["M6", 12.160, 239.577], ["M6", 22.960, 239.577], ["M6", 33.760, 239.577], ["M6", 44.560, 239.577], ["M6", 55.360, 239.577], ["M6", 66.160, 239.577], ["M6", 76.960, 239.577], ["M6", 87.760, 239.577], ["M6", 98.560, 239.577],
  ["M6", 1.360, 234.177], ["M6", 12.160, 234.177], ["M6", 22.960, 234.177], ["M6", 33.760, 234.177], ["M6", 44.560, 234.177], ["M6", 55.360, 234.177], ["M6", 66.160, 234.177], ["M6", 76.960, 234.177], ["M6", 87.760, 234.177], ["M6", 98.560, 234.177],
  ["M6", 1.360, 228.777], ["M6", 12.160, 228.777], ["M6", 22.960, 228.777], ["M6", 33.760, 228.777], ["M6", 44.560, 228.777], ["M6", 55.360, 228.777], ["M6", 66.160, 228.777], ["M6", 76.960, 228.777], ["M6", 87.760, 228.777], ["M6", 98.560, 228.777],
  ["M6", 1.360, 223.377], ["M6", 12.160, 223.377], ["M6", 22.960, 223.377], ["M6", 33.760, 223.377], ["M6", 44.560, 223.377], ["M6", 55.360, 223.377], ["M6", 66.160, 223.377], ["M6", 76.960, 223.377], ["M6", 87.760, 223.377], ["M6", 98.560, 223.377],
  ["M6", 1.360, 217.977], ["M6", 12.160, 217.977], ["M6", 22.960, 217.977], ["M6", 33.760, 217.977], ["M6", 44.560, 217.977], ["M6", 55.360, 217.977], ["M6", 66.160, 217.977], ["M6", 76.960, 217.977], ["M6", 87.760, 217.977], ["M6", 98.560, 217.977],
  ["M6", 1.360, 212.577], ["M6", 12.160, 212.577], ["M6", 22.960, 212.577], ["M6", 33.760, 212.577], ["M6", 44.560, 212.577], ["M6", 55.360, 212.577], ["M6", 66.160, 212.577], ["M6", 76.960, 212.577], ["M6", 87.760, 212.577], ["M6", 98.560, 212.577],
  ["M6", 1.360, 207.177], ["M6", 12.160, 207.177], ["M6", 22.960, 207.177], ["M6", 33.760, 207.177], ["M6", 44.560, 207.177], ["M6", 55.360, 207.177], ["M6", 66.160, 207.177], ["M6", 76.960, 207.177], ["M6", 87.760, 207.177], ["M6", 98.560, 207.177],
  ["M6", 1.360, 201.777], ["M6", 12.160, 201.777], ["M6", 22.960, 201.777], ["M6", 33.760, 201.777], ["M6", 44.560, 201.777], ["M6", 55.360, 201.777], ["M6", 66.160, 201.777], ["M6", 76.960, 201.777], ["M6", 87.760, 201.777], ["M6", 98.560, 201.777],
  ["M6", 1.360, 196.377], ["M6", 12.160, 196.377], ["M6", 22.960, 196.377], ["M6", 33.760, 196.377], ["M6", 44.560, 196.377], ["M6", 55.360, 196.377], ["M6", 66.160, 196.377], ["M6", 76.960, 196.377], ["M6", 87.760, 196.377], ["M6", 98.560, 196.377],
  ["M6", 1.360, 190.977], ["M6", 12.160, 190.977], ["M6", 22.960, 190.977], ["M6", 33.760, 190.977], ["M6", 44.560, 190.977], ["M6", 55.360, 190.977], ["M6", 66.160, 190.977], ["M6", 76.960, 190.977], ["M6", 87.760, 190.977], ["M6", 98.560, 190.977],
  ["M6", 1.360, 185.577], ["M6", 12.160, 185.577], ["M6", 22.960, 185.577], ["M6", 33.760, 185.577], ["M6", 44.560, 185.577], ["M6", 55.360, 185.577], ["M6", 66.160, 185.577], ["M6", 76.960, 185.577], ["M6", 87.760, 185.577], ["M6", 98.560, 185.577],
  ["M6", 1.360, 180.177], ["M6", 12.160, 180.177], ["M6", 22.960, 180.177], ["M6", 33.760, 180.177], ["M6", 44.560, 180.177], ["M6", 55.360, 180.177], ["M6", 66.160, 180.177], ["M6", 76.960, 180.177], ["M6", 87.760, 180.177], ["M6", 98.560, 180.177],
  ["M6", 1.360, 174.777], ["M6", 12.160, 174.777], ["M6", 22.960, 174.777], ["M6", 33.760, 174.777], ["M6", 44.560, 174.777], ["M6", 55.360, 174.777], ["M6", 66.160, 174.777], ["M6", 76.960, 174.777], ["M6", 87.760, 174.777], ["M6", 98.560, 174.777],
  ["M6", 1.360, 169.377], ["M6", 12.160, 169.377], ["M6", 22.960, 169.377], ["M6", 33.760, 169.377], ["M6", 44.560, 169.377], ["M6", 55.360, 169.377], ["M6", 66.160, 169.377], ["M6", 76.960, 169.377], ["M6", 87.760, 169.377], ["M6", 98.560, 169.377],
  ["M6", 1.360, 163.977], ["M6", 12.160, 163.977], ["M6", 22.960, 163.977], ["M6", 33.760, 163.977], ["M6", 44.560, 163.977], ["M6", 55.360, 163.977], ["M6", 66.160, 163.977], ["M6", 76.960, 163.977], ["M6", 87.760, 163.977], ["M6", 98.560, 163.977],
  ["M6", 1.360, 158.577], ["M6", 12.160, 158.577], ["M6", 22.960, 158.577], ["M6", 33.760, 158.577], ["M6", 44.560, 158.577], ["M6", 55.360, 158.577], ["M6", 66.160, 158.577], ["M6", 76.960, 158.577], ["M6", 87.760, 158.577], ["M6", 98.560, 158.577],
  ["M6", 1.360, 153.177], ["M6", 12.160, 153.177], ["M6", 22.960, 153.177], ["M6", 33.760, 153.177], ["M6", 44.560, 153.177], ["M6", 55.360, 153.177], ["M6", 66.160, 153.177], ["M6", 76.960, 153.177], ["M6", 87.760, 153.177], ["M6", 98.560, 153.177],
  ["M6", 1.360, 147.777], ["M6", 12.160, 147.777], ["M6", 22.960, 147.777], ["M6", 33.760, 147.777], ["M6", 44.560, 147.777], ["M6", 55.360, 147.777], ["M6", 66.160, 147.777], ["M6", 76.960, 147.777], ["M6", 87.760, 147.777], ["M6", 98.560, 147.777],
  ["M6", 1.360, 142.377], ["M6", 12.160, 142.377], ["M6", 22.960, 142.377], ["M6", 33.760, 142.377], ["M6", 44.560, 142.377], ["M6", 55.360, 142.377], ["M6", 66.160, 142.377], ["M6", 76.960, 142.377], ["M6", 87.760, 142.377], ["M6", 98.560, 142.377],
  ["M6", 1.360, 136.977], ["M6", 12.160, 136.977], ["M6", 22.960, 136.977], ["M6", 33.760, 136.977], ["M6", 44.560, 136.977], ["M6", 55.360, 136.977], ["M6", 66.160, 136.977], ["M6", 76.960, 136.977], ["M6", 87.760, 136.977], ["M6", 98.560, 136.977],
  ["M6", 1.360, 131.577], ["M6", 12.160, 131.577], ["M6", 22.960, 131.577], ["M6", 33.760, 131.577], ["M6", 44.560, 131.577], ["M6", 55.360, 131.577], ["M6", 66.160, 131.577], ["M6", 76.960, 131.577], ["M6", 87.760, 131.577], ["M6", 98.560, 131.577],
  ["M6", 1.360, 126.177], ["M6", 12.160, 126.177], ["M6", 22.960, 126.177], ["M6", 33.760, 126.177], ["M6", 44.560, 126.177], ["M6", 55.360, 126.177], ["M6", 66.160, 126.177], ["M6", 76.960, 126.177], ["M6", 87.760, 126.177], ["M6", 98.560, 126.177],
  ["M6", 1.360, 120.777], ["M6", 12.160, 120.777], ["M6", 22.960, 120.777], ["M6", 33.760, 120.777], ["M6", 44.560, 120.777], ["M6", 55.360, 120.777], ["M6", 66.160, 120.777], ["M6", 76.960, 120.777], ["M6", 87.760, 120.777], ["M6", 98.560, 120.777],
  ["M6", 1.360, 115.377], ["M6", 12.160, 115.377], ["M6", 22.960, 115.377], ["M6", 33.760, 115.377], ["M6", 44.560, 115.377], ["M6", 55.360, 115.377], ["M6", 66.160, 115.377], ["M6", 76.960, 115.377], ["M6", 87.760, 115.377], ["M6", 98.560, 115.377],
  ["M6", 1.360, 109.977], ["M6", 12.160, 109.977], ["M6", 22.960, 109.977], ["M6", 33.760, 109.977], ["M6", 44.560, 109.977], ["M6", 55.360, 109.977], ["M6", 66.160, 109.977], ["M6", 76.960, 109.977], ["M6", 87.760, 109.977], ["M6", 98.560, 109.977],
  ["M6", 1.360, 104.577], ["M6", 12.160, 104.577], ["M6", 22.960, 104.577], ["M6", 33.760, 104.577], ["M6", 44.560, 104.577], ["M6", 55.360, 104.577], ["M6", 66.160, 104.577], ["M6", 76.960, 104.577], ["M6", 87.760, 104.577], ["M6", 98.560, 104.577],
  ["M6", 1.360, 99.177], ["M6", 12.160, 99.177], ["M6", 22.960, 99.177], ["M6", 33.760, 99.177], ["M6", 44.560, 99.177], ["M6", 55.360, 99.177], ["M6", 66.160, 99.177], ["M6", 76.960, 99.177], ["M6", 87.760, 99.177], ["M6", 98.560, 99.177],
  ["M6", 1.360, 93.777], ["M6", 12.160, 93.777], ["M6", 22.960, 93.777], ["M6", 33.760, 93.777], ["M6", 44.560, 93.777], ["M6", 55.360, 93.777], ["M6", 66.160, 93.777], ["M6", 76.960, 93.777], ["M6", 87.760, 93.777], ["M6", 98.560, 93.777],
  ["M6", 1.360, 88.377], ["M6", 12.160, 88.377], ["M6", 22.960, 88.377], ["M6", 33.760, 88.377], ["M6", 44.560, 88.377], ["M6", 55.360, 88.377], ["M6", 66.160, 88.377], ["M6", 76.960, 88.377], ["M6", 87.760, 88.377], ["M6", 98.560, 88.377],
  ["M6", 1.360, 82.977], ["M6", 12.160, 82.977], ["M6", 22.960, 82.977], ["M6", 33.760, 82.977], ["M6", 44.560, 82.977], ["M6", 55.360, 82.977], ["M6", 66.160, 82.977], ["M6", 76.960, 82.977], ["M6", 87.760, 82.977], ["M6", 98.560, 82.977],
  ["M6", 1.360, 77.577], ["M6", 12.160, 77.577], ["M6", 22.960, 77.577], ["M6", 33.760, 77.577], ["M6", 44.560, 77.577], ["M6", 55.360, 77.577], ["M6", 66.160, 77.577], ["M6", 76.960, 77.577], ["M6", 87.760, 77.577], ["M6", 98.560, 77.577],
  ["M6", 1.360, 72.177], ["M6", 12.160, 72.177], ["M6", 22.960, 72.177], ["M6", 33.760, 72.177], ["M6", 44.560, 72.177], ["M6", 55.360, 72.177], ["M6", 66.160, 72.177], ["M6", 76.960, 72.177], ["M6", 87.760, 72.177], ["M6", 98.560, 72.177],
  ["M6", 1.360, 66.777], ["M6", 12.160, 66.777], ["M6", 22.960, 66.777], ["M6", 33.760, 66.777], ["M6", 44.560, 66.777], ["M6", 55.360, 66.777], ["M6", 66.160, 66.777], ["M6", 76.960, 66.777], ["M6", 87.760, 66.777], ["M6", 98.560, 66.777],
  ["M6", 1.360, 61.377], ["M6", 12.160, 61.377], ["M6", 22.960, 61.377], ["M6", 33.760, 61.377], ["M6", 44.560, 61.377], ["M6", 55.360, 61.377], ["M6", 66.160, 61.377], ["M6", 76.960, 61.377], ["M6", 87.760, 61.377], ["M6", 98.560, 61.377],
  ["M6", 1.360, 55.977], ["M6", 12.160, 55.977], ["M6", 22.960, 55.977], ["M6", 33.760, 55.977], ["M6", 44.560, 55.977], ["M6", 55.360, 55.977], ["M6", 66.160, 55.977], ["M6", 76.960, 55.977], ["M6", 87.760, 55.977], ["M6", 98.560, 55.977],
  ["M6", 1.360, 50.577], ["M6", 12.160, 50.577], ["M6", 22.960, 50.577], ["M6", 33.760, 50.577], ["M6", 44.560, 50.577], ["M6", 55.360, 50.577], ["M6", 66.160, 50.577], ["M6", 76.960, 50.577], ["M6", 87.760, 50.577], ["M6", 98.560, 50.577],
  ["M6", 1.360, 45.177], ["M6", 12.160, 45.177], ["M6", 22.960, 45.177], ["M6", 33.760, 45.177], ["M6", 44.560, 45.177], ["M6", 55.360, 45.177], ["M6", 66.160, 45.177], ["M6", 76.960, 45.177], ["M6", 87.760, 45.177], ["M6", 98.560, 45.177],
  ["M6", 1.360, 39.777], ["M6", 12.160, 39.777], ["M6", 22.960, 39.777], ["M6", 33.760, 39.777], ["M6", 44.560, 39.777], ["M6", 55.360, 39.777], ["M6", 66.160, 39.777], ["M6", 76.960, 39.777], ["M6", 87.760, 39.777], ["M6", 98.560, 39.777],
  ["M6", 1.360, 34.377], ["M6", 12.160, 34.377], ["M6", 22.960, 34.377], ["M6", 33.760, 34.377], ["M6", 44.560, 34.377], ["M6", 55.360, 34.377], ["M6", 66.160, 34.377], ["M6", 76.960, 34.377], ["M6", 87.760, 34.377], ["M6", 98.560, 34.377],
  ["M6", 1.360, 28.977], ["M6", 12.160, 28.977], ["M6", 22.960, 28.977], ["M6", 33.760, 28.977], ["M6", 44.560, 28.977], ["M6", 55.360, 28.977], ["M6", 66.160, 28.977], ["M6", 76.960, 28.977], ["M6", 87.760, 28.977], ["M6", 98.560, 28.977],
  ["M6", 1.360, 23.577], ["M6", 12.160, 23.577], ["M6", 22.960, 23.577], ["M6", 33.760, 23.577], ["M6", 44.560, 23.577], ["M6", 55.360, 23.577], ["M6", 66.160, 23.577], ["M6", 76.960, 23.577], ["M6", 87.760, 23.577], ["M6", 98.560, 23.577],
  ["M6", 1.360, 18.177], ["M6", 12.160, 18.177], ["M6", 22.960, 18.177], ["M6", 33.760, 18.177], ["M6", 44.560, 18.177], ["M6", 55.360, 18.177], ["M6", 66.160, 18.177], ["M6", 76.960, 18.177], ["M6", 87.760, 18.177], ["M6", 98.560, 18.177],
  ["M6", 1.360, 12.777], ["M6", 12.160, 12.777], ["M6", 22.960, 12.777], ["M6", 33.760, 12.777], ["M6", 44.560, 12.777], ["M6", 55.360, 12.777], ["M6", 66.160, 12.777], ["M6", 76.960, 12.777], ["M6", 87.760, 12.777], ["M6", 98.560, 12.777],
  ["M6", 1.360, 7.377], ["M6", 12.160, 7.377], ["M6", 22.960, 7.377], ["M6", 33.760, 7.377], ["M6", 44.560, 7.377], ["M6", 55.360, 7.377], ["M6", 66.160, 7.377], ["M6", 76.960, 7.377], ["M6", 87.760, 7.377], ["M6", 98.560, 7.377],
  ["M6", 1.360, 1.977], ["M6", 12.160, 1.977], ["M6", 22.960, 1.977], ["M6", 33.760, 1.977], ["M6", 44.560, 1.977], ["M6", 55.360, 1.977], ["M6", 66.160, 1.977], ["M6", 76.960, 1.977], ["M6", 87.760, 1.977], ["M6", 98.560, 1.977],
]
sources.VSS = [
  ["M6", 2.448, 271.593], ["M6", 13.248, 271.593], ["M6", 24.048, 271.593], ["M6", 34.848, 271.593], ["M6", 45.648, 271.593], ["M6", 56.448, 271.593], ["M6", 67.248, 271.593], ["M6", 78.048, 271.593], ["M6", 88.848, 271.593], ["M6", 99.648, 271.593],
  ["M6", 2.448, 266.193], ["M6", 13.248, 266.193], ["M6", 24.048, 266.193], ["M6", 34.848, 266.193], ["M6", 45.648, 266.193], ["M6", 56.448, 266.193], ["M6", 67.248, 266.193], ["M6", 78.048, 266.193], ["M6", 88.848, 266.193], ["M6", 99.648, 266.193],
  ["M6", 2.448, 260.793], ["M6", 13.248, 260.793], ["M6", 24.048, 260.793], ["M6", 34.848, 260.793], ["M6", 45.648, 260.793], ["M6", 56.448, 260.793], ["M6", 67.248, 260.793], ["M6", 78.048, 260.793], ["M6", 88.848, 260.793], ["M6", 99.648, 260.793],
  ["M6", 2.448, 255.393], ["M6", 13.248, 255.393], ["M6", 24.048, 255.393], ["M6", 34.848, 255.393], ["M6", 45.648, 255.393], ["M6", 56.448, 255.393], ["M6", 67.248, 255.393], ["M6", 78.048, 255.393], ["M6", 88.848, 255.393], ["M6", 99.648, 255.393],
  ["M6", 2.448, 249.993], ["M6", 13.248, 249.993], ["M6", 24.048, 249.993], ["M6", 34.848, 249.993], ["M6", 45.648, 249.993], ["M6", 56.448, 249.993], ["M6", 67.248, 249.993], ["M6", 78.048, 249.993], ["M6", 88.848, 249.993], ["M6", 99.648, 249.993],
  ["M6", 2.448, 244.593], ["M6", 13.248, 244.593], ["M6", 24.048, 244.593], ["M6", 34.848, 244.593], ["M6", 45.648, 244.593], ["M6", 56.448, 244.593], ["M6", 67.248, 244.593], ["M6", 78.048, 244.593], ["M6", 88.848, 244.593], ["M6", 99.648, 244.593],
  ["M6", 2.448, 239.193], ["M6", 13.248, 239.193], ["M6", 24.048, 239.193], ["M6", 34.848, 239.193], ["M6", 45.648, 239.193], ["M6", 56.448, 239.193], ["M6", 67.248, 239.193], ["M6", 78.048, 239.193], ["M6", 88.848, 239.193], ["M6", 99.648, 239.193],
  ["M6", 2.448, 233.793], ["M6", 13.248, 233.793], ["M6", 24.048, 233.793], ["M6", 34.848, 233.793], ["M6", 45.648, 233.793], ["M6", 56.448, 233.793], ["M6", 67.248, 233.793], ["M6", 78.048, 233.793], ["M6", 88.848, 233.793], ["M6", 99.648, 233.793],
  ["M6", 2.448, 228.393], ["M6", 13.248, 228.393], ["M6", 24.048, 228.393], ["M6", 34.848, 228.393], ["M6", 45.648, 228.393], ["M6", 56.448, 228.393], ["M6", 67.248, 228.393], ["M6", 78.048, 228.393], ["M6", 88.848, 228.393], ["M6", 99.648, 228.393],
  ["M6", 2.448, 222.993], ["M6", 13.248, 222.993], ["M6", 24.048, 222.993], ["M6", 34.848, 222.993], ["M6", 45.648, 222.993], ["M6", 56.448, 222.993], ["M6", 67.248, 222.993], ["M6", 78.048, 222.993], ["M6", 88.848, 222.993], ["M6", 99.648, 222.993],
  ["M6", 2.448, 217.593], ["M6", 13.248, 217.593], ["M6", 24.048, 217.593], ["M6", 34.848, 217.593], ["M6", 45.648, 217.593], ["M6", 56.448, 217.593], ["M6", 67.248, 217.593], ["M6", 78.048, 217.593], ["M6", 88.848, 217.593], ["M6", 99.648, 217.593],
  ["M6", 2.448, 212.193], ["M6", 13.248, 212.193], ["M6", 24.048, 212.193], ["M6", 34.848, 212.193], ["M6", 45.648, 212.193], ["M6", 56.448, 212.193], ["M6", 67.248, 212.193], ["M6", 78.048, 212.193], ["M6", 88.848, 212.193], ["M6", 99.648, 212.193],
  ["M6", 2.448, 206.793], ["M6", 13.248, 206.793], ["M6", 24.048, 206.793], ["M6", 34.848, 206.793], ["M6", 45.648, 206.793], ["M6", 56.448, 206.793], ["M6", 67.248, 206.793], ["M6", 78.048, 206.793], ["M6", 88.848, 206.793], ["M6", 99.648, 206.793],
  ["M6", 2.448, 201.393], ["M6", 13.248, 201.393], ["M6", 24.048, 201.393], ["M6", 34.848, 201.393], ["M6", 45.648, 201.393], ["M6", 56.448, 201.393], ["M6", 67.248, 201.393], ["M6", 78.048, 201.393], ["M6", 88.848, 201.393], ["M6", 99.648, 201.393],
  ["M6", 2.448, 195.993], ["M6", 13.248, 195.993], ["M6", 24.048, 195.993], ["M6", 34.848, 195.993], ["M6", 45.648, 195.993], ["M6", 56.448, 195.993], ["M6", 67.248, 195.993], ["M6", 78.048, 195.993], ["M6", 88.848, 195.993], ["M6", 99.648, 195.993],
  ["M6", 2.448, 190.593], ["M6", 13.248, 190.593], ["M6", 24.048, 190.593], ["M6", 34.848, 190.593], ["M6", 45.648, 190.593], ["M6", 56.448, 190.593], ["M6", 67.248, 190.593], ["M6", 78.048, 190.593], ["M6", 88.848, 190.593], ["M6", 99.648, 190.593],
  ["M6", 2.448, 185.193], ["M6", 13.248, 185.193], ["M6", 24.048, 185.193], ["M6", 34.848, 185.193], ["M6", 45.648, 185.193], ["M6", 56.448, 185.193], ["M6", 67.248, 185.193], ["M6", 78.048, 185.193], ["M6", 88.848, 185.193], ["M6", 99.648, 185.193],
  ["M6", 2.448, 179.793], ["M6", 13.248, 179.793], ["M6", 24.048, 179.793], ["M6", 34.848, 179.793], ["M6", 45.648, 179.793], ["M6", 56.448, 179.793], ["M6", 67.248, 179.793], ["M6", 78.048, 179.793], ["M6", 88.848, 179.793], ["M6", 99.648, 179.793],
  ["M6", 2.448, 174.393], ["M6", 13.248, 174.393], ["M6", 24.048, 174.393], ["M6", 34.848, 174.393], ["M6", 45.648, 174.393], ["M6", 56.448, 174.393], ["M6", 67.248, 174.393], ["M6", 78.048, 174.393], ["M6", 88.848, 174.393], ["M6", 99.648, 174.393],
  ["M6", 2.448, 168.993], ["M6", 13.248, 168.993], ["M6", 24.048, 168.993], ["M6", 34.848, 168.993], ["M6", 45.648, 168.993], ["M6", 56.448, 168.993], ["M6", 67.248, 168.993], ["M6", 78.048, 168.993], ["M6", 88.848, 168.993], ["M6", 99.648, 168.993],
  ["M6", 2.448, 163.593], ["M6", 13.248, 163.593], ["M6", 24.048, 163.593], ["M6", 34.848, 163.593], ["M6", 45.648, 163.593], ["M6", 56.448, 163.593], ["M6", 67.248, 163.593], ["M6", 78.048, 163.593], ["M6", 88.848, 163.593], ["M6", 99.648, 163.593],
  ["M6", 2.448, 158.193], ["M6", 13.248, 158.193], ["M6", 24.048, 158.193], ["M6", 34.848, 158.193], ["M6", 45.648, 158.193], ["M6", 56.448, 158.193], ["M6", 67.248, 158.193], ["M6", 78.048, 158.193], ["M6", 88.848, 158.193], ["M6", 99.648, 158.193],
  ["M6", 2.448, 152.793], ["M6", 13.248, 152.793], ["M6", 24.048, 152.793], ["M6", 34.848, 152.793], ["M6", 45.648, 152.793], ["M6", 56.448, 152.793], ["M6", 67.248, 152.793], ["M6", 78.048, 152.793], ["M6", 88.848, 152.793], ["M6", 99.648, 152.793],
  ["M6", 2.448, 147.393], ["M6", 13.248, 147.393], ["M6", 24.048, 147.393], ["M6", 34.848, 147.393], ["M6", 45.648, 147.393], ["M6", 56.448, 147.393], ["M6", 67.248, 147.393], ["M6", 78.048, 147.393], ["M6", 88.848, 147.393], ["M6", 99.648, 147.393],
  ["M6", 2.448, 141.993], ["M6", 13.248, 141.993], ["M6", 24.048, 141.993], ["M6", 34.848, 141.993], ["M6", 45.648, 141.993], ["M6", 56.448, 141.993], ["M6", 67.248, 141.993], ["M6", 78.048, 141.993], ["M6", 88.848, 141.993], ["M6", 99.648, 141.993],
  ["M6", 2.448, 136.593], ["M6", 13.248, 136.593], ["M6", 24.048, 136.593], ["M6", 34.848, 136.593], ["M6", 45.648, 136.593], ["M6", 56.448, 136.593], ["M6", 67.248, 136.593], ["M6", 78.048, 136.593], ["M6", 88.848, 136.593], ["M6", 99.648, 136.593],
  ["M6", 2.448, 131.193], ["M6", 13.248, 131.193], ["M6", 24.048, 131.193], ["M6", 34.848, 131.193], ["M6", 45.648, 131.193], ["M6", 56.448, 131.193], ["M6", 67.248, 131.193], ["M6", 78.048, 131.193], ["M6", 88.848, 131.193], ["M6", 99.648, 131.193],
  ["M6", 2.448, 125.793], ["M6", 13.248, 125.793], ["M6", 24.048, 125.793], ["M6", 34.848, 125.793], ["M6", 45.648, 125.793], ["M6", 56.448, 125.793], ["M6", 67.248, 125.793], ["M6", 78.048, 125.793], ["M6", 88.848, 125.793], ["M6", 99.648, 125.793],
  ["M6", 2.448, 120.393], ["M6", 13.248, 120.393], ["M6", 24.048, 120.393], ["M6", 34.848, 120.393], ["M6", 45.648, 120.393], ["M6", 56.448, 120.393], ["M6", 67.248, 120.393], ["M6", 78.048, 120.393], ["M6", 88.848, 120.393], ["M6", 99.648, 120.393],
  ["M6", 2.448, 114.993], ["M6", 13.248, 114.993], ["M6", 24.048, 114.993], ["M6", 34.848, 114.993], ["M6", 45.648, 114.993], ["M6", 56.448, 114.993], ["M6", 67.248, 114.993], ["M6", 78.048, 114.993], ["M6", 88.848, 114.993], ["M6", 99.648, 114.993],
  ["M6", 2.448, 109.593], ["M6", 13.248, 109.593], ["M6", 24.048, 109.593], ["M6", 34.848, 109.593], ["M6", 45.648, 109.593], ["M6", 56.448, 109.593], ["M6", 67.248, 109.593], ["M6", 78.048, 109.593], ["M6", 88.848, 109.593], ["M6", 99.648, 109.593],
  ["M6", 2.448, 104.193], ["M6", 13.248, 104.193], ["M6", 24.048, 104.193], ["M6", 34.848, 104.193], ["M6", 45.648, 104.193], ["M6", 56.448, 104.193], ["M6", 67.248, 104.193], ["M6", 78.048, 104.193], ["M6", 88.848, 104.193], ["M6", 99.648, 104.193],
  ["M6", 2.448, 98.793], ["M6", 13.248, 98.793], ["M6", 24.048, 98.793], ["M6", 34.848, 98.793], ["M6", 45.648, 98.793], ["M6", 56.448, 98.793], ["M6", 67.248, 98.793], ["M6", 78.048, 98.793], ["M6", 88.848, 98.793], ["M6", 99.648, 98.793],
  ["M6", 2.448, 93.393], ["M6", 13.248, 93.393], ["M6", 24.048, 93.393], ["M6", 34.848, 93.393], ["M6", 45.648, 93.393], ["M6", 56.448, 93.393], ["M6", 67.248, 93.393], ["M6", 78.048, 93.393], ["M6", 88.848, 93.393], ["M6", 99.648, 93.393],
  ["M6", 2.448, 87.993], ["M6", 13.248, 87.993], ["M6", 24.048, 87.993], ["M6", 34.848, 87.993], ["M6", 45.648, 87.993], ["M6", 56.448, 87.993], ["M6", 67.248, 87.993], ["M6", 78.048, 87.993], ["M6", 88.848, 87.993], ["M6", 99.648, 87.993],
  ["M6", 2.448, 82.593], ["M6", 13.248, 82.593], ["M6", 24.048, 82.593], ["M6", 34.848, 82.593], ["M6", 45.648, 82.593], ["M6", 56.448, 82.593], ["M6", 67.248, 82.593], ["M6", 78.048, 82.593], ["M6", 88.848, 82.593], ["M6", 99.648, 82.593],
  ["M6", 2.448, 77.193], ["M6", 13.248, 77.193], ["M6", 24.048, 77.193], ["M6", 34.848, 77.193], ["M6", 45.648, 77.193], ["M6", 56.448, 77.193], ["M6", 67.248, 77.193], ["M6", 78.048, 77.193], ["M6", 88.848, 77.193], ["M6", 99.648, 77.193],
  ["M6", 2.448, 71.793], ["M6", 13.248, 71.793], ["M6", 24.048, 71.793], ["M6", 34.848, 71.793], ["M6", 45.648, 71.793], ["M6", 56.448, 71.793], ["M6", 67.248, 71.793], ["M6", 78.048, 71.793], ["M6", 88.848, 71.793], ["M6", 99.648, 71.793],
  ["M6", 2.448, 66.393], ["M6", 13.248, 66.393], ["M6", 24.048, 66.393], ["M6", 34.848, 66.393], ["M6", 45.648, 66.393], ["M6", 56.448, 66.393], ["M6", 67.248, 66.393], ["M6", 78.048, 66.393], ["M6", 88.848, 66.393], ["M6", 99.648, 66.393],
  ["M6", 2.448, 60.993], ["M6", 13.248, 60.993], ["M6", 24.048, 60.993], ["M6", 34.848, 60.993], ["M6", 45.648, 60.993], ["M6", 56.448, 60.993], ["M6", 67.248, 60.993], ["M6", 78.048, 60.993], ["M6", 88.848, 60.993], ["M6", 99.648, 60.993],
  ["M6", 2.448, 55.593], ["M6", 13.248, 55.593], ["M6", 24.048, 55.593], ["M6", 34.848, 55.593], ["M6", 45.648, 55.593], ["M6", 56.448, 55.593], ["M6", 67.248, 55.593], ["M6", 78.048, 55.593], ["M6", 88.848, 55.593], ["M6", 99.648, 55.593],
  ["M6", 2.448, 50.193], ["M6", 13.248, 50.193], ["M6", 24.048, 50.193], ["M6", 34.848, 50.193], ["M6", 45.648, 50.193], ["M6", 56.448, 50.193], ["M6", 67.248, 50.193], ["M6", 78.048, 50.193], ["M6", 88.848, 50.193], ["M6", 99.648, 50.193],
  ["M6", 2.448, 44.793], ["M6", 13.248, 44.793], ["M6", 24.048, 44.793], ["M6", 34.848, 44.793], ["M6", 45.648, 44.793], ["M6", 56.448, 44.793], ["M6", 67.248, 44.793], ["M6", 78.048, 44.793], ["M6", 88.848, 44.793], ["M6", 99.648, 44.793],
  ["M6", 2.448, 39.393], ["M6", 13.248, 39.393], ["M6", 24.048, 39.393], ["M6", 34.848, 39.393], ["M6", 45.648, 39.393], ["M6", 56.448, 39.393], ["M6", 67.248, 39.393], ["M6", 78.048, 39.393], ["M6", 88.848, 39.393], ["M6", 99.648, 39.393],
  ["M6", 2.448, 33.993], ["M6", 13.248, 33.993], ["M6", 24.048, 33.993], ["M6", 34.848, 33.993], ["M6", 45.648, 33.993], ["M6", 56.448, 33.993], ["M6", 67.248, 33.993], ["M6", 78.048, 33.993], ["M6", 88.848, 33.993], ["M6", 99.648, 33.993],
  ["M6", 2.448, 28.593], ["M6", 13.248, 28.593], ["M6", 24.048, 28.593], ["M6", 34.848, 28.593], ["M6", 45.648, 28.593], ["M6", 56.448, 28.593], ["M6", 67.248, 28.593], ["M6", 78.048, 28.593], ["M6", 88.848, 28.593], ["M6", 99.648, 28.593],
  ["M6", 2.448, 23.193], ["M6", 13.248, 23.193], ["M6", 24.048, 23.193], ["M6", 34.848, 23.193], ["M6", 45.648, 23.193], ["M6", 56.448, 23.193], ["M6", 67.248, 23.193], ["M6", 78.048, 23.193], ["M6", 88.848, 23.193], ["M6", 99.648, 23.193],
  ["M6", 2.448, 17.793], ["M6", 13.248, 17.793], ["M6", 24.048, 17.793], ["M6", 34.848, 17.793], ["M6", 45.648, 17.793], ["M6", 56.448, 17.793], ["M6", 67.248, 17.793], ["M6", 78.048, 17.793], ["M6", 88.848, 17.793], ["M6", 99.648, 17.793],
  ["M6", 2.448, 12.393], ["M6", 13.248, 12.393], ["M6", 24.048, 12.393], ["M6", 34.848, 12.393], ["M6", 45.648, 12.393], ["M6", 56.448, 12.393], ["M6", 67.248, 12.393], ["M6", 78.048, 12.393], ["M6", 88.848, 12.393], ["M6", 99.648, 12.393],
  ["M6", 2.448, 6.993], ["M6", 13.248, 6.993], ["M6", 24.048, 6.993], ["M6", 34.848, 6.993], ["M6", 45.648, 6.993], ["M6", 56.448, 6.993], ["M6", 67.248, 6.993], ["M6", 78.048, 6.993], ["M6", 88.848, 6.993], ["M6", 99.648, 6.993],
  ["M6", 2.448, 1.593], ["M6", 13.248, 1.593], ["M6", 24.048, 1.593], ["M6", 34.848, 1.593], ["M6", 45.648, 1.593], ["M6", 56.448, 1.593], ["M6", 67.248, 1.593], ["M6", 78.048, 1.593], ["M6", 88.848, 1.593], ["M6", 99.648, 1.593],
]

# ============================================================================
# sic_part_crossings_3.toml  IR feed points of partition copy 3
# ============================================================================

# Centres of the M6 to M7 vias over g_part[3] in the top's routed database
# of release 1.0, less that instance's origin (386.112, 24.3). Read from
# build/muntjac_sic/6_final.odb with OpenROAD (the top's special wires of
# VDD and VSS, vias with M6 as bottom layer inside the instance): do not
# edit, and read them again when the top's M7 straps, the channels or the
# partition's outline change.

[power]
sources.VDD = [
  ["M6", 4.768, 271.977], ["M6", 15.568, 271.977], ["M6", 26.368, 271.977], ["M6", 37.168, 271.977], ["M6", 47.968, 271.977], ["M6", 58.768, 271.977], ["M6", 69.568, 271.977], ["M6", 80.368, 271.977], ["M6", 91.168, 271.977], ["M6", 101.968, 271.977],
  ["M6", 4.768, 266.577], ["M6", 15.568, 266.577], ["M6", 26.368, 266.577], ["M6", 37.168, 266.577], ["M6", 47.968, 266.577], ["M6", 58.768, 266.577], ["M6", 69.568, 266.577], ["M6", 80.368, 266.577], ["M6", 91.168, 266.577], ["M6", 101.968, 266.577],
  ["M6", 4.768, 261.177], ["M6", 15.568, 261.177], ["M6", 26.368, 261.177], ["M6", 37.168, 261.177], ["M6", 47.968, 261.177], ["M6", 58.768, 261.177], ["M6", 69.568, 261.177], ["M6", 80.368, 261.177], ["M6", 91.168, 261.177], ["M6", 101.968, 261.177],
  ["M6", 4.768, 255.777], ["M6", 15.568, 255.777], ["M6", 26.368, 255.777], ["M6", 37.168, 255.777], ["M6", 47.968, 255.777], ["M6", 58.768, 255.777], ["M6", 69.568, 255.777], ["M6", 80.368, 255.777], ["M6", 91.168, 255.777], ["M6", 101.968, 255.777],
  ["M6", 4.768, 250.377], ["M6", 15.568, 250.377], ["M6", 26.368, 250.377], ["M6", 37.168, 250.377], ["M6", 47.968, 250.377], ["M6", 58.768, 250.377], ["M6", 69.568, 250.377], ["M6", 80.368, 250.377], ["M6", 91.168, 250.377], ["M6", 101.968, 250.377],
  ["M6", 4.768, 244.977], ["M6", 15.568, 244.977], ["M6", 26.368, 244.977], ["M6", 37.168, 244.977], ["M6", 47.968, 244.977], ["M6", 58.768, 244.977], ["M6", 69.568, 244.977], ["M6", 80.368, 244.977], ["M6", 91.168, 244.977], ["M6", 101.968, 244.977],
  ["M6", 4.768, 239.577], ["M6", 15.568, 239.577], ["M6", 26.368, 239.577], ["M6", 37.168, 239.577], ["M6", 47.968, 239.577], ["M6", 58.768, 239.577], ["M6", 69.568, 239.577], ["M6", 80.368, 239.577], ["M6", 91.168, 239.577], ["M6", 101.968, 239.577],
  ["M6", 4.768, 234.177], ["M6", 15.568, 234.177], ["M6", 26.368, 234.177], ["M6", 37.168, 234.177], ["M6", 47.968, 234.177], ["M6", 58.768, 234.177], ["M6", 69.568, 234.177], ["M6", 80.368, 234.177], ["M6", 91.168, 234.177], ["M6", 101.968, 234.177],
  ["M6", 4.768, 228.777], ["M6", 15.568, 228.777], ["M6", 26.368, 228.777], ["M6", 37.168, 228.777], ["M6", 47.968, 228.777], ["M6", 58.768, 228.777], ["M6", 69.568, 228.777], ["M6", 80.368, 228.777], ["M6", 91.168, 228.777], ["M6", 101.968, 228.777],
  ["M6", 4.768, 223.377], ["M6", 15.568, 223.377], ["M6", 26.368, 223.377], ["M6", 37.168, 223.377], ["M6", 47.968, 223.377], ["M6", 58.768, 223.377], ["M6", 69.568, 223.377], ["M6", 80.368, 223.377], ["M6", 91.168, 223.377], ["M6", 101.968, 223.377],
  ["M6", 4.768, 217.977], ["M6", 15.568, 217.977], ["M6", 26.368, 217.977], ["M6", 37.168, 217.977], ["M6", 47.968, 217.977], ["M6", 58.768, 217.977], ["M6", 69.568, 217.977], ["M6", 80.368, 217.977], ["M6", 91.168, 217.977], ["M6", 101.968, 217.977],
  ["M6", 4.768, 212.577], ["M6", 15.568, 212.577], ["M6", 26.368, 212.577], ["M6", 37.168, 212.577], ["M6", 47.968, 212.577], ["M6", 58.768, 212.577], ["M6", 69.568, 212.577], ["M6", 80.368, 212.577], ["M6", 91.168, 212.577], ["M6", 101.968, 212.577],
  ["M6", 4.768, 207.177], ["M6", 15.568, 207.177], ["M6", 26.368, 207.177], ["M6", 37.168, 207.177], ["M6", 47.968, 207.177], ["M6", 58.768, 207.177], ["M6", 69.568, 207.177], ["M6", 80.368, 207.177], ["M6", 91.168, 207.177], ["M6", 101.968, 207.177],
  ["M6", 4.768, 201.777], ["M6", 15.568, 201.777], ["M6", 26.368, 201.777], ["M6", 37.168, 201.777], ["M6", 47.968, 201.777], ["M6", 58.768, 201.777], ["M6", 69.568, 201.777], ["M6", 80.368, 201.777], ["M6", 91.168, 201.777], ["M6", 101.968, 201.777],
  ["M6", 4.768, 196.377], ["M6", 15.568, 196.377], ["M6", 26.368, 196.377], ["M6", 37.168, 196.377], ["M6", 47.968, 196.377], ["M6", 58.768, 196.377], ["M6", 69.568, 196.377], ["M6", 80.368, 196.377], ["M6", 91.168, 196.377], ["M6", 101.968, 196.377],
  ["M6", 4.768, 190.977], ["M6", 15.568, 190.977], ["M6", 26.368, 190.977], ["M6", 37.168, 190.977], ["M6", 47.968, 190.977], ["M6", 58.768, 190.977], ["M6", 69.568, 190.977], ["M6", 80.368, 190.977], ["M6", 91.168, 190.977], ["M6", 101.968, 190.977],
  ["M6", 4.768, 185.577], ["M6", 15.568, 185.577], ["M6", 26.368, 185.577], ["M6", 37.168, 185.577], ["M6", 47.968, 185.577], ["M6", 58.768, 185.577], ["M6", 69.568, 185.577], ["M6", 80.368, 185.577], ["M6", 91.168, 185.577], ["M6", 101.968, 185.577],
  ["M6", 4.768, 180.177], ["M6", 15.568, 180.177], ["M6", 26.368, 180.177], ["M6", 37.168, 180.177], ["M6", 47.968, 180.177], ["M6", 58.768, 180.177], ["M6", 69.568, 180.177], ["M6", 80.368, 180.177], ["M6", 91.168, 180.177], ["M6", 101.968, 180.177],
  ["M6", 4.768, 174.777], ["M6", 15.568, 174.777], ["M6", 26.368, 174.777], ["M6", 37.168, 174.777], ["M6", 47.968, 174.777], ["M6", 58.768, 174.777], ["M6", 69.568, 174.777], ["M6", 80.368, 174.777], ["M6", 91.168, 174.777], ["M6", 101.968, 174.777],
  ["M6", 4.768, 169.377], ["M6", 15.568, 169.377], ["M6", 26.368, 169.377], ["M6", 37.168, 169.377], ["M6", 47.968, 169.377], ["M6", 58.768, 169.377], ["M6", 69.568, 169.377], ["M6", 80.368, 169.377], ["M6", 91.168, 169.377], ["M6", 101.968, 169.377],
  ["M6", 4.768, 163.977], ["M6", 15.568, 163.977], ["M6", 26.368, 163.977], ["M6", 37.168, 163.977], ["M6", 47.968, 163.977], ["M6", 58.768, 163.977], ["M6", 69.568, 163.977], ["M6", 80.368, 163.977], ["M6", 91.168, 163.977], ["M6", 101.968, 163.977],
  ["M6", 4.768, 158.577], ["M6", 15.568, 158.577], ["M6", 26.368, 158.577], ["M6", 37.168, 158.577], ["M6", 47.968, 158.577], ["M6", 58.768, 158.577], ["M6", 69.568, 158.577], ["M6", 80.368, 158.577], ["M6", 91.168, 158.577], ["M6", 101.968, 158.577],
  ["M6", 4.768, 153.177], ["M6", 15.568, 153.177], ["M6", 26.368, 153.177], ["M6", 37.168, 153.177], ["M6", 47.968, 153.177], ["M6", 58.768, 153.177], ["M6", 69.568, 153.177], ["M6", 80.368, 153.177], ["M6", 91.168, 153.177], ["M6", 101.968, 153.177],
  ["M6", 4.768, 147.777], ["M6", 15.568, 147.777], ["M6", 26.368, 147.777], ["M6", 37.168, 147.777], ["M6", 47.968, 147.777], ["M6", 58.768, 147.777], ["M6", 69.568, 147.777], ["M6", 80.368, 147.777], ["M6", 91.168, 147.777], ["M6", 101.968, 147.777],
  ["M6", 4.768, 142.377], ["M6", 15.568, 142.377], ["M6", 26.368, 142.377], ["M6", 37.168, 142.377], ["M6", 47.968, 142.377], ["M6", 58.768, 142.377], ["M6", 69.568, 142.377], ["M6", 80.368, 142.377], ["M6", 91.168, 142.377], ["M6", 101.968, 142.377],
  ["M6", 4.768, 136.977], ["M6", 15.568, 136.977], ["M6", 26.368, 136.977], ["M6", 37.168, 136.977], ["M6", 47.968, 136.977], ["M6", 58.768, 136.977], ["M6", 69.568, 136.977], ["M6", 80.368, 136.977], ["M6", 91.168, 136.977], ["M6", 101.968, 136.977],
  ["M6", 4.768, 131.577], ["M6", 15.568, 131.577], ["M6", 26.368, 131.577], ["M6", 37.168, 131.577], ["M6", 47.968, 131.577], ["M6", 58.768, 131.577], ["M6", 69.568, 131.577], ["M6", 80.368, 131.577], ["M6", 91.168, 131.577], ["M6", 101.968, 131.577],
  ["M6", 4.768, 126.177], ["M6", 15.568, 126.177], ["M6", 26.368, 126.177], ["M6", 37.168, 126.177], ["M6", 47.968, 126.177], ["M6", 58.768, 126.177], ["M6", 69.568, 126.177], ["M6", 80.368, 126.177], ["M6", 91.168, 126.177], ["M6", 101.968, 126.177],
  ["M6", 4.768, 120.777], ["M6", 15.568, 120.777], ["M6", 26.368, 120.777], ["M6", 37.168, 120.777], ["M6", 47.968, 120.777], ["M6", 58.768, 120.777], ["M6", 69.568, 120.777], ["M6", 80.368, 120.777], ["M6", 91.168, 120.777], ["M6", 101.968, 120.777],
  ["M6", 4.768, 115.377], ["M6", 15.568, 115.377], ["M6", 26.368, 115.377], ["M6", 37.168, 115.377], ["M6", 47.968, 115.377], ["M6", 58.768, 115.377], ["M6", 69.568, 115.377], ["M6", 80.368, 115.377], ["M6", 91.168, 115.377], ["M6", 101.968, 115.377],
  ["M6", 4.768, 109.977], ["M6", 15.568, 109.977], ["M6", 26.368, 109.977], ["M6", 37.168, 109.977], ["M6", 47.968, 109.977], ["M6", 58.768, 109.977], ["M6", 69.568, 109.977], ["M6", 80.368, 109.977], ["M6", 91.168, 109.977], ["M6", 101.968, 109.977],
  ["M6", 4.768, 104.577], ["M6", 15.568, 104.577], ["M6", 26.368, 104.577], ["M6", 37.168, 104.577], ["M6", 47.968, 104.577], ["M6", 58.768, 104.577], ["M6", 69.568, 104.577], ["M6", 80.368, 104.577], ["M6", 91.168, 104.577], ["M6", 101.968, 104.577],
  ["M6", 4.768, 99.177], ["M6", 15.568, 99.177], ["M6", 26.368, 99.177], ["M6", 37.168, 99.177], ["M6", 47.968, 99.177], ["M6", 58.768, 99.177], ["M6", 69.568, 99.177], ["M6", 80.368, 99.177], ["M6", 91.168, 99.177], ["M6", 101.968, 99.177],
  ["M6", 4.768, 93.777], ["M6", 15.568, 93.777], ["M6", 26.368, 93.777], ["M6", 37.168, 93.777], ["M6", 47.968, 93.777], ["M6", 58.768, 93.777], ["M6", 69.568, 93.777], ["M6", 80.368, 93.777], ["M6", 91.168, 93.777], ["M6", 101.968, 93.777],
  ["M6", 4.768, 88.377], ["M6", 15.568, 88.377], ["M6", 26.368, 88.377], ["M6", 37.168, 88.377], ["M6", 47.968, 88.377], ["M6", 58.768, 88.377], ["M6", 69.568, 88.377], ["M6", 80.368, 88.377], ["M6", 91.168, 88.377], ["M6", 101.968, 88.377],
  ["M6", 4.768, 82.977], ["M6", 15.568, 82.977], ["M6", 26.368, 82.977], ["M6", 37.168, 82.977], ["M6", 47.968, 82.977], ["M6", 58.768, 82.977], ["M6", 69.568, 82.977], ["M6", 80.368, 82.977], ["M6", 91.168, 82.977], ["M6", 101.968, 82.977],
  ["M6", 4.768, 77.577], ["M6", 15.568, 77.577], ["M6", 26.368, 77.577], ["M6", 37.168, 77.577], ["M6", 47.968, 77.577], ["M6", 58.768, 77.577], ["M6", 69.568, 77.577], ["M6", 80.368, 77.577], ["M6", 91.168, 77.577], ["M6", 101.968, 77.577],
  ["M6", 4.768, 72.177], ["M6", 15.568, 72.177], ["M6", 26.368, 72.177], ["M6", 37.168, 72.177], ["M6", 47.968, 72.177], ["M6", 58.768, 72.177], ["M6", 69.568, 72.177], ["M6", 80.368, 72.177], ["M6", 91.168, 72.177], ["M6", 101.968, 72.177],
  ["M6", 4.768, 66.777], ["M6", 15.568, 66.777], ["M6", 26.368, 66.777], ["M6", 37.168, 66.777], ["M6", 47.968, 66.777], ["M6", 58.768, 66.777], ["M6", 69.568, 66.777], ["M6", 80.368, 66.777], ["M6", 91.168, 66.777], ["M6", 101.968, 66.777],
  ["M6", 4.768, 61.377], ["M6", 15.568, 61.377], ["M6", 26.368, 61.377], ["M6", 37.168, 61.377], ["M6", 47.968, 61.377], ["M6", 58.768, 61.377], ["M6", 69.568, 61.377], ["M6", 80.368, 61.377], ["M6", 91.168, 61.377], ["M6", 101.968, 61.377],
  ["M6", 4.768, 55.977], ["M6", 15.568, 55.977], ["M6", 26.368, 55.977], ["M6", 37.168, 55.977], ["M6", 47.968, 55.977], ["M6", 58.768, 55.977], ["M6", 69.568, 55.977], ["M6", 80.368, 55.977], ["M6", 91.168, 55.977], ["M6", 101.968, 55.977],
  ["M6", 4.768, 50.577], ["M6", 15.568, 50.577], ["M6", 26.368, 50.577], ["M6", 37.168, 50.577], ["M6", 47.968, 50.577], ["M6", 58.768, 50.577], ["M6", 69.568, 50.577], ["M6", 80.368, 50.577], ["M6", 91.168, 50.577], ["M6", 101.968, 50.577],
  ["M6", 4.768, 45.177], ["M6", 15.568, 45.177], ["M6", 26.368, 45.177], ["M6", 37.168, 45.177], ["M6", 47.968, 45.177], ["M6", 58.768, 45.177], ["M6", 69.568, 45.177], ["M6", 80.368, 45.177], ["M6", 91.168, 45.177], ["M6", 101.968, 45.177],
  ["M6", 4.768, 39.777], ["M6", 15.568, 39.777], ["M6", 26.368, 39.777], ["M6", 37.168, 39.777], ["M6", 47.968, 39.777], ["M6", 58.768, 39.777], ["M6", 69.568, 39.777], ["M6", 80.368, 39.777], ["M6", 91.168, 39.777], ["M6", 101.968, 39.777],
  ["M6", 4.768, 34.377], ["M6", 15.568, 34.377], ["M6", 26.368, 34.377], ["M6", 37.168, 34.377], ["M6", 47.968, 34.377], ["M6", 58.768, 34.377], ["M6", 69.568, 34.377], ["M6", 80.368, 34.377], ["M6", 91.168, 34.377], ["M6", 101.968, 34.377],
  ["M6", 4.768, 28.977], ["M6", 15.568, 28.977], ["M6", 26.368, 28.977], ["M6", 37.168, 28.977], ["M6", 47.968, 28.977], ["M6", 58.768, 28.977], ["M6", 69.568, 28.977], ["M6", 80.368, 28.977], ["M6", 91.168, 28.977], ["M6", 101.968, 28.977],
  ["M6", 4.768, 23.577], ["M6", 15.568, 23.577], ["M6", 26.368, 23.577], ["M6", 37.168, 23.577], ["M6", 47.968, 23.577], ["M6", 58.768, 23.577], ["M6", 69.568, 23.577], ["M6", 80.368, 23.577], ["M6", 91.168, 23.577], ["M6", 101.968, 23.577],
  ["M6", 4.768, 18.177], ["M6", 15.568, 18.177], ["M6", 26.368, 18.177], ["M6", 37.168, 18.177], ["M6", 47.968, 18.177], ["M6", 58.768, 18.177], ["M6", 69.568, 18.177], ["M6", 80.368, 18.177], ["M6", 91.168, 18.177], ["M6", 101.968, 18.177],
  ["M6", 4.768, 12.777], ["M6", 15.568, 12.777], ["M6", 26.368, 12.777], ["M6", 37.168, 12.777], ["M6", 47.968, 12.777], ["M6", 58.768, 12.777], ["M6", 69.568, 12.777], ["M6", 80.368, 12.777], ["M6", 91.168, 12.777], ["M6", 101.968, 12.777],
  ["M6", 4.768, 7.377], ["M6", 15.568, 7.377], ["M6", 26.368, 7.377], ["M6", 37.168, 7.377], ["M6", 47.968, 7.377], ["M6", 58.768, 7.377], ["M6", 69.568, 7.377], ["M6", 80.368, 7.377], ["M6", 91.168, 7.377], ["M6", 101.968, 7.377],
  ["M6", 4.768, 1.977], ["M6", 15.568, 1.977], ["M6", 26.368, 1.977], ["M6", 37.168, 1.977], ["M6", 47.968, 1.977], ["M6", 58.768, 1.977], ["M6", 69.568, 1.977], ["M6", 80.368, 1.977], ["M6", 91.168, 1.977], ["M6", 101.968, 1.977],
]
sources.VSS = [
  ["M6", 5.856, 271.593], ["M6", 16.656, 271.593], ["M6", 27.456, 271.593], ["M6", 38.256, 271.593], ["M6", 49.056, 271.593], ["M6", 59.856, 271.593], ["M6", 70.656, 271.593], ["M6", 81.456, 271.593], ["M6", 92.256, 271.593],
  ["M6", 5.856, 266.193], ["M6", 16.656, 266.193], ["M6", 27.456, 266.193], ["M6", 38.256, 266.193], ["M6", 49.056, 266.193], ["M6", 59.856, 266.193], ["M6", 70.656, 266.193], ["M6", 81.456, 266.193], ["M6", 92.256, 266.193],
  ["M6", 5.856, 260.793], ["M6", 16.656, 260.793], ["M6", 27.456, 260.793], ["M6", 38.256, 260.793], ["M6", 49.056, 260.793], ["M6", 59.856, 260.793], ["M6", 70.656, 260.793], ["M6", 81.456, 260.793], ["M6", 92.256, 260.793],
  ["M6", 5.856, 255.393], ["M6", 16.656, 255.393], ["M6", 27.456, 255.393], ["M6", 38.256, 255.393], ["M6", 49.056, 255.393], ["M6", 59.856, 255.393], ["M6", 70.656, 255.393], ["M6", 81.456, 255.393], ["M6", 92.256, 255.393],
  ["M6", 5.856, 249.993], ["M6", 16.656, 249.993], ["M6", 27.456, 249.993], ["M6", 38.256, 249.993], ["M6", 49.056, 249.993], ["M6", 59.856, 249.993], ["M6", 70.656, 249.993], ["M6", 81.456, 249.993], ["M6", 92.256, 249.993],
  ["M6", 5.856, 244.593], ["M6", 16.656, 244.593], ["M6", 27.456, 244.593], ["M6", 38.256, 244.593], ["M6", 49.056, 244.593], ["M6", 59.856, 244.593], ["M6", 70.656, 244.593], ["M6", 81.456, 244.593], ["M6", 92.256, 244.593],
  ["M6", 5.856, 239.193], ["M6", 16.656, 239.193], ["M6", 27.456, 239.193], ["M6", 38.256, 239.193], ["M6", 49.056, 239.193], ["M6", 59.856, 239.193], ["M6", 70.656, 239.193], ["M6", 81.456, 239.193], ["M6", 92.256, 239.193],
  ["M6", 5.856, 233.793], ["M6", 16.656, 233.793], ["M6", 27.456, 233.793], ["M6", 38.256, 233.793], ["M6", 49.056, 233.793], ["M6", 59.856, 233.793], ["M6", 70.656, 233.793], ["M6", 81.456, 233.793], ["M6", 92.256, 233.793],
  ["M6", 5.856, 228.393], ["M6", 16.656, 228.393], ["M6", 27.456, 228.393], ["M6", 38.256, 228.393], ["M6", 49.056, 228.393], ["M6", 59.856, 228.393], ["M6", 70.656, 228.393], ["M6", 81.456, 228.393], ["M6", 92.256, 228.393],
  ["M6", 5.856, 222.993], ["M6", 16.656, 222.993], ["M6", 27.456, 222.993], ["M6", 38.256, 222.993], ["M6", 49.056, 222.993], ["M6", 59.856, 222.993], ["M6", 70.656, 222.993], ["M6", 81.456, 222.993], ["M6", 92.256, 222.993],
  ["M6", 5.856, 217.593], ["M6", 16.656, 217.593], ["M6", 27.456, 217.593], ["M6", 38.256, 217.593], ["M6", 49.056, 217.593], ["M6", 59.856, 217.593], ["M6", 70.656, 217.593], ["M6", 81.456, 217.593], ["M6", 92.256, 217.593],
  ["M6", 5.856, 212.193], ["M6", 16.656, 212.193], ["M6", 27.456, 212.193], ["M6", 38.256, 212.193], ["M6", 49.056, 212.193], ["M6", 59.856, 212.193], ["M6", 70.656, 212.193], ["M6", 81.456, 212.193], ["M6", 92.256, 212.193],
  ["M6", 5.856, 206.793], ["M6", 16.656, 206.793], ["M6", 27.456, 206.793], ["M6", 38.256, 206.793], ["M6", 49.056, 206.793], ["M6", 59.856, 206.793], ["M6", 70.656, 206.793], ["M6", 81.456, 206.793], ["M6", 92.256, 206.793],
  ["M6", 5.856, 201.393], ["M6", 16.656, 201.393], ["M6", 27.456, 201.393], ["M6", 38.256, 201.393], ["M6", 49.056, 201.393], ["M6", 59.856, 201.393], ["M6", 70.656, 201.393], ["M6", 81.456, 201.393], ["M6", 92.256, 201.393],
  ["M6", 5.856, 195.993], ["M6", 16.656, 195.993], ["M6", 27.456, 195.993], ["M6", 38.256, 195.993], ["M6", 49.056, 195.993], ["M6", 59.856, 195.993], ["M6", 70.656, 195.993], ["M6", 81.456, 195.993], ["M6", 92.256, 195.993],
  ["M6", 5.856, 190.593], ["M6", 16.656, 190.593], ["M6", 27.456, 190.593], ["M6", 38.256, 190.593], ["M6", 49.056, 190.593], ["M6", 59.856, 190.593], ["M6", 70.656, 190.593], ["M6", 81.456, 190.593], ["M6", 92.256, 190.593],
  ["M6", 5.856, 185.193], ["M6", 16.656, 185.193], ["M6", 27.456, 185.193], ["M6", 38.256, 185.193], ["M6", 49.056, 185.193], ["M6", 59.856, 185.193], ["M6", 70.656, 185.193], ["M6", 81.456, 185.193], ["M6", 92.256, 185.193],
  ["M6", 5.856, 179.793], ["M6", 16.656, 179.793], ["M6", 27.456, 179.793], ["M6", 38.256, 179.793], ["M6", 49.056, 179.793], ["M6", 59.856, 179.793], ["M6", 70.656, 179.793], ["M6", 81.456, 179.793], ["M6", 92.256, 179.793],
  ["M6", 5.856, 174.393], ["M6", 16.656, 174.393], ["M6", 27.456, 174.393], ["M6", 38.256, 174.393], ["M6", 49.056, 174.393], ["M6", 59.856, 174.393], ["M6", 70.656, 174.393], ["M6", 81.456, 174.393], ["M6", 92.256, 174.393],
  ["M6", 5.856, 168.993], ["M6", 16.656, 168.993], ["M6", 27.456, 168.993], ["M6", 38.256, 168.993], ["M6", 49.056, 168.993], ["M6", 59.856, 168.993], ["M6", 70.656, 168.993], ["M6", 81.456, 168.993], ["M6", 92.256, 168.993],
  ["M6", 5.856, 163.593], ["M6", 16.656, 163.593], ["M6", 27.456, 163.593], ["M6", 38.256, 163.593], ["M6", 49.056, 163.593], ["M6", 59.856, 163.593], ["M6", 70.656, 163.593], ["M6", 81.456, 163.593], ["M6", 92.256, 163.593],
  ["M6", 5.856, 158.193], ["M6", 16.656, 158.193], ["M6", 27.456, 158.193], ["M6", 38.256, 158.193], ["M6", 49.056, 158.193], ["M6", 59.856, 158.193], ["M6", 70.656, 158.193], ["M6", 81.456, 158.193], ["M6", 92.256, 158.193],
  ["M6", 5.856, 152.793], ["M6", 16.656, 152.793], ["M6", 27.456, 152.793], ["M6", 38.256, 152.793], ["M6", 49.056, 152.793], ["M6", 59.856, 152.793], ["M6", 70.656, 152.793], ["M6", 81.456, 152.793], ["M6", 92.256, 152.793],
  ["M6", 5.856, 147.393], ["M6", 16.656, 147.393], ["M6", 27.456, 147.393], ["M6", 38.256, 147.393], ["M6", 49.056, 147.393], ["M6", 59.856, 147.393], ["M6", 70.656, 147.393], ["M6", 81.456, 147.393], ["M6", 92.256, 147.393],
  ["M6", 5.856, 141.993], ["M6", 16.656, 141.993], ["M6", 27.456, 141.993], ["M6", 38.256, 141.993], ["M6", 49.056, 141.993], ["M6", 59.856, 141.993], ["M6", 70.656, 141.993], ["M6", 81.456, 141.993], ["M6", 92.256, 141.993],
  ["M6", 5.856, 136.593], ["M6", 16.656, 136.593], ["M6", 27.456, 136.593], ["M6", 38.256, 136.593], ["M6", 49.056, 136.593], ["M6", 59.856, 136.593], ["M6", 70.656, 136.593], ["M6", 81.456, 136.593], ["M6", 92.256, 136.593],
  ["M6", 5.856, 131.193], ["M6", 16.656, 131.193], ["M6", 27.456, 131.193], ["M6", 38.256, 131.193], ["M6", 49.056, 131.193], ["M6", 59.856, 131.193], ["M6", 70.656, 131.193], ["M6", 81.456, 131.193], ["M6", 92.256, 131.193],
  ["M6", 5.856, 125.793], ["M6", 16.656, 125.793], ["M6", 27.456, 125.793], ["M6", 38.256, 125.793], ["M6", 49.056, 125.793], ["M6", 59.856, 125.793], ["M6", 70.656, 125.793], ["M6", 81.456, 125.793], ["M6", 92.256, 125.793],
  ["M6", 5.856, 120.393], ["M6", 16.656, 120.393], ["M6", 27.456, 120.393], ["M6", 38.256, 120.393], ["M6", 49.056, 120.393], ["M6", 59.856, 120.393], ["M6", 70.656, 120.393], ["M6", 81.456, 120.393], ["M6", 92.256, 120.393],
  ["M6", 5.856, 114.993], ["M6", 16.656, 114.993], ["M6", 27.456, 114.993], ["M6", 38.256, 114.993], ["M6", 49.056, 114.993], ["M6", 59.856, 114.993], ["M6", 70.656, 114.993], ["M6", 81.456, 114.993], ["M6", 92.256, 114.993],
  ["M6", 5.856, 109.593], ["M6", 16.656, 109.593], ["M6", 27.456, 109.593], ["M6", 38.256, 109.593], ["M6", 49.056, 109.593], ["M6", 59.856, 109.593], ["M6", 70.656, 109.593], ["M6", 81.456, 109.593], ["M6", 92.256, 109.593],
  ["M6", 5.856, 104.193], ["M6", 16.656, 104.193], ["M6", 27.456, 104.193], ["M6", 38.256, 104.193], ["M6", 49.056, 104.193], ["M6", 59.856, 104.193], ["M6", 70.656, 104.193], ["M6", 81.456, 104.193], ["M6", 92.256, 104.193],
  ["M6", 5.856, 98.793], ["M6", 16.656, 98.793], ["M6", 27.456, 98.793], ["M6", 38.256, 98.793], ["M6", 49.056, 98.793], ["M6", 59.856, 98.793], ["M6", 70.656, 98.793], ["M6", 81.456, 98.793], ["M6", 92.256, 98.793],
  ["M6", 5.856, 93.393], ["M6", 16.656, 93.393], ["M6", 27.456, 93.393], ["M6", 38.256, 93.393], ["M6", 49.056, 93.393], ["M6", 59.856, 93.393], ["M6", 70.656, 93.393], ["M6", 81.456, 93.393], ["M6", 92.256, 93.393],
  ["M6", 5.856, 87.993], ["M6", 16.656, 87.993], ["M6", 27.456, 87.993], ["M6", 38.256, 87.993], ["M6", 49.056, 87.993], ["M6", 59.856, 87.993], ["M6", 70.656, 87.993], ["M6", 81.456, 87.993], ["M6", 92.256, 87.993],
  ["M6", 5.856, 82.593], ["M6", 16.656, 82.593], ["M6", 27.456, 82.593], ["M6", 38.256, 82.593], ["M6", 49.056, 82.593], ["M6", 59.856, 82.593], ["M6", 70.656, 82.593], ["M6", 81.456, 82.593], ["M6", 92.256, 82.593],
  ["M6", 5.856, 77.193], ["M6", 16.656, 77.193], ["M6", 27.456, 77.193], ["M6", 38.256, 77.193], ["M6", 49.056, 77.193], ["M6", 59.856, 77.193], ["M6", 70.656, 77.193], ["M6", 81.456, 77.193], ["M6", 92.256, 77.193],
  ["M6", 5.856, 71.793], ["M6", 16.656, 71.793], ["M6", 27.456, 71.793], ["M6", 38.256, 71.793], ["M6", 49.056, 71.793], ["M6", 59.856, 71.793], ["M6", 70.656, 71.793], ["M6", 81.456, 71.793], ["M6", 92.256, 71.793],
  ["M6", 5.856, 66.393], ["M6", 16.656, 66.393], ["M6", 27.456, 66.393], ["M6", 38.256, 66.393], ["M6", 49.056, 66.393], ["M6", 59.856, 66.393], ["M6", 70.656, 66.393], ["M6", 81.456, 66.393], ["M6", 92.256, 66.393],
  ["M6", 5.856, 60.993], ["M6", 16.656, 60.993], ["M6", 27.456, 60.993], ["M6", 38.256, 60.993], ["M6", 49.056, 60.993], ["M6", 59.856, 60.993], ["M6", 70.656, 60.993], ["M6", 81.456, 60.993], ["M6", 92.256, 60.993],
  ["M6", 5.856, 55.593], ["M6", 16.656, 55.593], ["M6", 27.456, 55.593], ["M6", 38.256, 55.593], ["M6", 49.056, 55.593], ["M6", 59.856, 55.593], ["M6", 70.656, 55.593], ["M6", 81.456, 55.593], ["M6", 92.256, 55.593],
  ["M6", 5.856, 50.193], ["M6", 16.656, 50.193], ["M6", 27.456, 50.193], ["M6", 38.256, 50.193], ["M6", 49.056, 50.193], ["M6", 59.856, 50.193], ["M6", 70.656, 50.193], ["M6", 81.456, 50.193], ["M6", 92.256, 50.193],
  ["M6", 5.856, 44.793], ["M6", 16.656, 44.793], ["M6", 27.456, 44.793], ["M6", 38.256, 44.793], ["M6", 49.056, 44.793], ["M6", 59.856, 44.793], ["M6", 70.656, 44.793], ["M6", 81.456, 44.793], ["M6", 92.256, 44.793],
  ["M6", 5.856, 39.393], ["M6", 16.656, 39.393], ["M6", 27.456, 39.393], ["M6", 38.256, 39.393], ["M6", 49.056, 39.393], ["M6", 59.856, 39.393], ["M6", 70.656, 39.393], ["M6", 81.456, 39.393], ["M6", 92.256, 39.393],
  ["M6", 5.856, 33.993], ["M6", 16.656, 33.993], ["M6", 27.456, 33.993], ["M6", 38.256, 33.993], ["M6", 49.056, 33.993], ["M6", 59.856, 33.993], ["M6", 70.656, 33.993], ["M6", 81.456, 33.993], ["M6", 92.256, 33.993],
  ["M6", 5.856, 28.593], ["M6", 16.656, 28.593], ["M6", 27.456, 28.593], ["M6", 38.256, 28.593], ["M6", 49.056, 28.593], ["M6", 59.856, 28.593], ["M6", 70.656, 28.593], ["M6", 81.456, 28.593], ["M6", 92.256, 28.593],
  ["M6", 5.856, 23.193], ["M6", 16.656, 23.193], ["M6", 27.456, 23.193], ["M6", 38.256, 23.193], ["M6", 49.056, 23.193], ["M6", 59.856, 23.193], ["M6", 70.656, 23.193], ["M6", 81.456, 23.193], ["M6", 92.256, 23.193],
  ["M6", 5.856, 17.793], ["M6", 16.656, 17.793], ["M6", 27.456, 17.793], ["M6", 38.256, 17.793], ["M6", 49.056, 17.793], ["M6", 59.856, 17.793], ["M6", 70.656, 17.793], ["M6", 81.456, 17.793], ["M6", 92.256, 17.793],
  ["M6", 5.856, 12.393], ["M6", 16.656, 12.393], ["M6", 27.456, 12.393], ["M6", 38.256, 12.393], ["M6", 49.056, 12.393], ["M6", 59.856, 12.393], ["M6", 70.656, 12.393], ["M6", 81.456, 12.393], ["M6", 92.256, 12.393],
  ["M6", 5.856, 6.993], ["M6", 16.656, 6.993], ["M6", 27.456, 6.993], ["M6", 38.256, 6.993], ["M6", 49.056, 6.993], ["M6", 59.856, 6.993], ["M6", 70.656, 6.993], ["M6", 81.456, 6.993], ["M6", 92.256, 6.993],
  ["M6", 5.856, 1.593], ["M6", 16.656, 1.593], ["M6", 27.456, 1.593], ["M6", 38.256, 1.593], ["M6", 49.056, 1.593], ["M6", 59.856, 1.593], ["M6", 70.656, 1.593], ["M6", 81.456, 1.593], ["M6", 92.256, 1.593],
]

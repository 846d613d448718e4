# Generated, do not edit. Written from the power grid of the database by
#   openroad -python -no_init -exit scripts/bump_sources.py build/flow/3_pdn.odb --out signoff/vesoul_rf.bumps.toml
# Each bump feeds its net on every M9 strap of that net whose center line crosses the
# bump's 16 um landing square, at four points 4 um apart inside the square.
[power]
sources.VDD = [
  # bump VDD column 0 row 0 at 15.236 49.850
  ["M9", 11.736, 43.85],
  ["M9", 11.736, 47.85],
  ["M9", 11.736, 51.85],
  ["M9", 11.736, 55.85],
  ["M9", 17.736, 43.85],
  ["M9", 17.736, 47.85],
  ["M9", 17.736, 51.85],
  ["M9", 17.736, 55.85],
  # bump VDD column 2 row 0 at 115.236 49.850
  ["M9", 107.736, 43.85],
  ["M9", 107.736, 47.85],
  ["M9", 107.736, 51.85],
  ["M9", 107.736, 55.85],
  ["M9", 113.736, 43.85],
  ["M9", 113.736, 47.85],
  ["M9", 113.736, 51.85],
  ["M9", 113.736, 55.85],
  ["M9", 119.736, 43.85],
  ["M9", 119.736, 47.85],
  ["M9", 119.736, 51.85],
  ["M9", 119.736, 55.85],
  # bump VDD column 4 row 0 at 215.236 49.850
  ["M9", 209.736, 43.85],
  ["M9", 209.736, 47.85],
  ["M9", 209.736, 51.85],
  ["M9", 209.736, 55.85],
  ["M9", 215.736, 43.85],
  ["M9", 215.736, 47.85],
  ["M9", 215.736, 51.85],
  ["M9", 215.736, 55.85],
  ["M9", 221.736, 43.85],
  ["M9", 221.736, 47.85],
  ["M9", 221.736, 51.85],
  ["M9", 221.736, 55.85],
  # bump VDD column 1 row 1 at 65.236 99.850
  ["M9", 59.736, 93.85],
  ["M9", 59.736, 97.85],
  ["M9", 59.736, 101.85],
  ["M9", 59.736, 105.85],
  ["M9", 65.736, 93.85],
  ["M9", 65.736, 97.85],
  ["M9", 65.736, 101.85],
  ["M9", 65.736, 105.85],
  ["M9", 71.736, 93.85],
  ["M9", 71.736, 97.85],
  ["M9", 71.736, 101.85],
  ["M9", 71.736, 105.85],
  # bump VDD column 3 row 1 at 165.236 99.850
  ["M9", 161.736, 93.85],
  ["M9", 161.736, 97.85],
  ["M9", 161.736, 101.85],
  ["M9", 161.736, 105.85],
  ["M9", 167.736, 93.85],
  ["M9", 167.736, 97.85],
  ["M9", 167.736, 101.85],
  ["M9", 167.736, 105.85],
  # bump VDD column 0 row 2 at 15.236 149.850
  ["M9", 11.736, 143.85],
  ["M9", 11.736, 147.85],
  ["M9", 11.736, 151.85],
  ["M9", 11.736, 155.85],
  ["M9", 17.736, 143.85],
  ["M9", 17.736, 147.85],
  ["M9", 17.736, 151.85],
  ["M9", 17.736, 155.85],
  # bump VDD column 2 row 2 at 115.236 149.850
  ["M9", 107.736, 143.85],
  ["M9", 107.736, 147.85],
  ["M9", 107.736, 151.85],
  ["M9", 107.736, 155.85],
  ["M9", 113.736, 143.85],
  ["M9", 113.736, 147.85],
  ["M9", 113.736, 151.85],
  ["M9", 113.736, 155.85],
  ["M9", 119.736, 143.85],
  ["M9", 119.736, 147.85],
  ["M9", 119.736, 151.85],
  ["M9", 119.736, 155.85],
  # bump VDD column 4 row 2 at 215.236 149.850
  ["M9", 209.736, 143.85],
  ["M9", 209.736, 147.85],
  ["M9", 209.736, 151.85],
  ["M9", 209.736, 155.85],
  ["M9", 215.736, 143.85],
  ["M9", 215.736, 147.85],
  ["M9", 215.736, 151.85],
  ["M9", 215.736, 155.85],
  ["M9", 221.736, 143.85],
  ["M9", 221.736, 147.85],
  ["M9", 221.736, 151.85],
  ["M9", 221.736, 155.85],
  # bump VDD column 1 row 3 at 65.236 199.850
  ["M9", 59.736, 193.85],
  ["M9", 59.736, 197.85],
  ["M9", 59.736, 201.85],
  ["M9", 59.736, 205.85],
  ["M9", 65.736, 193.85],
  ["M9", 65.736, 197.85],
  ["M9", 65.736, 201.85],
  ["M9", 65.736, 205.85],
  ["M9", 71.736, 193.85],
  ["M9", 71.736, 197.85],
  ["M9", 71.736, 201.85],
  ["M9", 71.736, 205.85],
  # bump VDD column 3 row 3 at 165.236 199.850
  ["M9", 161.736, 193.85],
  ["M9", 161.736, 197.85],
  ["M9", 161.736, 201.85],
  ["M9", 161.736, 205.85],
  ["M9", 167.736, 193.85],
  ["M9", 167.736, 197.85],
  ["M9", 167.736, 201.85],
  ["M9", 167.736, 205.85],
  # bump VDD column 0 row 4 at 15.236 249.850
  ["M9", 11.736, 243.85],
  ["M9", 11.736, 247.85],
  ["M9", 11.736, 251.85],
  ["M9", 11.736, 255.85],
  ["M9", 17.736, 243.85],
  ["M9", 17.736, 247.85],
  ["M9", 17.736, 251.85],
  ["M9", 17.736, 255.85],
  # bump VDD column 2 row 4 at 115.236 249.850
  ["M9", 107.736, 243.85],
  ["M9", 107.736, 247.85],
  ["M9", 107.736, 251.85],
  ["M9", 107.736, 255.85],
  ["M9", 113.736, 243.85],
  ["M9", 113.736, 247.85],
  ["M9", 113.736, 251.85],
  ["M9", 113.736, 255.85],
  ["M9", 119.736, 243.85],
  ["M9", 119.736, 247.85],
  ["M9", 119.736, 251.85],
  ["M9", 119.736, 255.85],
  # bump VDD column 4 row 4 at 215.236 249.850
  ["M9", 209.736, 243.85],
  ["M9", 209.736, 247.85],
  ["M9", 209.736, 251.85],
  ["M9", 209.736, 255.85],
  ["M9", 215.736, 243.85],
  ["M9", 215.736, 247.85],
  ["M9", 215.736, 251.85],
  ["M9", 215.736, 255.85],
  ["M9", 221.736, 243.85],
  ["M9", 221.736, 247.85],
  ["M9", 221.736, 251.85],
  ["M9", 221.736, 255.85],
]
sources.VSS = [
  # bump VSS column 1 row 0 at 65.236 49.850
  ["M9", 62.736, 43.85],
  ["M9", 62.736, 47.85],
  ["M9", 62.736, 51.85],
  ["M9", 62.736, 55.85],
  ["M9", 68.736, 43.85],
  ["M9", 68.736, 47.85],
  ["M9", 68.736, 51.85],
  ["M9", 68.736, 55.85],
  # bump VSS column 3 row 0 at 165.236 49.850
  ["M9", 158.736, 43.85],
  ["M9", 158.736, 47.85],
  ["M9", 158.736, 51.85],
  ["M9", 158.736, 55.85],
  ["M9", 164.736, 43.85],
  ["M9", 164.736, 47.85],
  ["M9", 164.736, 51.85],
  ["M9", 164.736, 55.85],
  ["M9", 170.736, 43.85],
  ["M9", 170.736, 47.85],
  ["M9", 170.736, 51.85],
  ["M9", 170.736, 55.85],
  # bump VSS column 0 row 1 at 15.236 99.850
  ["M9", 8.736, 93.85],
  ["M9", 8.736, 97.85],
  ["M9", 8.736, 101.85],
  ["M9", 8.736, 105.85],
  ["M9", 14.736, 93.85],
  ["M9", 14.736, 97.85],
  ["M9", 14.736, 101.85],
  ["M9", 14.736, 105.85],
  ["M9", 20.736, 93.85],
  ["M9", 20.736, 97.85],
  ["M9", 20.736, 101.85],
  ["M9", 20.736, 105.85],
  # bump VSS column 2 row 1 at 115.236 99.850
  ["M9", 110.736, 93.85],
  ["M9", 110.736, 97.85],
  ["M9", 110.736, 101.85],
  ["M9", 110.736, 105.85],
  ["M9", 116.736, 93.85],
  ["M9", 116.736, 97.85],
  ["M9", 116.736, 101.85],
  ["M9", 116.736, 105.85],
  ["M9", 122.736, 93.85],
  ["M9", 122.736, 97.85],
  ["M9", 122.736, 101.85],
  ["M9", 122.736, 105.85],
  # bump VSS column 4 row 1 at 215.236 99.850
  ["M9", 212.736, 93.85],
  ["M9", 212.736, 97.85],
  ["M9", 212.736, 101.85],
  ["M9", 212.736, 105.85],
  ["M9", 218.736, 93.85],
  ["M9", 218.736, 97.85],
  ["M9", 218.736, 101.85],
  ["M9", 218.736, 105.85],
  # bump VSS column 1 row 2 at 65.236 149.850
  ["M9", 62.736, 143.85],
  ["M9", 62.736, 147.85],
  ["M9", 62.736, 151.85],
  ["M9", 62.736, 155.85],
  ["M9", 68.736, 143.85],
  ["M9", 68.736, 147.85],
  ["M9", 68.736, 151.85],
  ["M9", 68.736, 155.85],
  # bump VSS column 3 row 2 at 165.236 149.850
  ["M9", 158.736, 143.85],
  ["M9", 158.736, 147.85],
  ["M9", 158.736, 151.85],
  ["M9", 158.736, 155.85],
  ["M9", 164.736, 143.85],
  ["M9", 164.736, 147.85],
  ["M9", 164.736, 151.85],
  ["M9", 164.736, 155.85],
  ["M9", 170.736, 143.85],
  ["M9", 170.736, 147.85],
  ["M9", 170.736, 151.85],
  ["M9", 170.736, 155.85],
  # bump VSS column 0 row 3 at 15.236 199.850
  ["M9", 8.736, 193.85],
  ["M9", 8.736, 197.85],
  ["M9", 8.736, 201.85],
  ["M9", 8.736, 205.85],
  ["M9", 14.736, 193.85],
  ["M9", 14.736, 197.85],
  ["M9", 14.736, 201.85],
  ["M9", 14.736, 205.85],
  ["M9", 20.736, 193.85],
  ["M9", 20.736, 197.85],
  ["M9", 20.736, 201.85],
  ["M9", 20.736, 205.85],
  # bump VSS column 2 row 3 at 115.236 199.850
  ["M9", 110.736, 193.85],
  ["M9", 110.736, 197.85],
  ["M9", 110.736, 201.85],
  ["M9", 110.736, 205.85],
  ["M9", 116.736, 193.85],
  ["M9", 116.736, 197.85],
  ["M9", 116.736, 201.85],
  ["M9", 116.736, 205.85],
  ["M9", 122.736, 193.85],
  ["M9", 122.736, 197.85],
  ["M9", 122.736, 201.85],
  ["M9", 122.736, 205.85],
  # bump VSS column 4 row 3 at 215.236 199.850
  ["M9", 212.736, 193.85],
  ["M9", 212.736, 197.85],
  ["M9", 212.736, 201.85],
  ["M9", 212.736, 205.85],
  ["M9", 218.736, 193.85],
  ["M9", 218.736, 197.85],
  ["M9", 218.736, 201.85],
  ["M9", 218.736, 205.85],
  # bump VSS column 1 row 4 at 65.236 249.850
  ["M9", 62.736, 243.85],
  ["M9", 62.736, 247.85],
  ["M9", 62.736, 251.85],
  ["M9", 62.736, 255.85],
  ["M9", 68.736, 243.85],
  ["M9", 68.736, 247.85],
  ["M9", 68.736, 251.85],
  ["M9", 68.736, 255.85],
  # bump VSS column 3 row 4 at 165.236 249.850
  ["M9", 158.736, 243.85],
  ["M9", 158.736, 247.85],
  ["M9", 158.736, 251.85],
  ["M9", 158.736, 255.85],
  ["M9", 164.736, 243.85],
  ["M9", 164.736, 247.85],
  ["M9", 164.736, 251.85],
  ["M9", 164.736, 255.85],
  ["M9", 170.736, 243.85],
  ["M9", 170.736, 247.85],
  ["M9", 170.736, 251.85],
  ["M9", 170.736, 255.85],
]

# ============================================================================
# epc_engine_grade1500.bumps.toml: power feed points of the outline of 3.0
# ============================================================================

# 'make GRADE1500=1 bumps' rewrites the sources from the bump map of the
# last floorplan of 3.0.
[power]
# Feed points under the bumps of each rail (40 um apart in x and y, each pad
# over two M9 straps of its rail, a VDD and a VSS column over each strip),
# as the floorplan of 3.0 writes them.
sources.VDD = [
  ["M9", 18.620, 3.920],
  ["M9", 18.620, 9.920],
  ["M9", 18.620, 15.920],
  ["M9", 8.620, 3.920],
  ["M9", 8.620, 9.920],
  ["M9", 8.620, 15.920],
  ["M9", 58.620, 3.920],
  ["M9", 58.620, 9.920],
  ["M9", 58.620, 15.920],
  ["M9", 48.620, 3.920],
  ["M9", 48.620, 9.920],
  ["M9", 48.620, 15.920],
  ["M9", 98.620, 3.920],
  ["M9", 98.620, 9.920],
  ["M9", 98.620, 15.920],
  ["M9", 88.620, 3.920],
  ["M9", 88.620, 9.920],
  ["M9", 88.620, 15.920],
  ["M9", 138.620, 3.920],
  ["M9", 138.620, 9.920],
  ["M9", 138.620, 15.920],
  ["M9", 128.620, 3.920],
  ["M9", 128.620, 9.920],
  ["M9", 128.620, 15.920],
  ["M9", 178.620, 3.920],
  ["M9", 178.620, 9.920],
  ["M9", 178.620, 15.920],
  ["M9", 168.620, 3.920],
  ["M9", 168.620, 9.920],
  ["M9", 168.620, 15.920],
  ["M9", 218.620, 3.920],
  ["M9", 218.620, 9.920],
  ["M9", 218.620, 15.920],
  ["M9", 208.620, 3.920],
  ["M9", 208.620, 9.920],
  ["M9", 208.620, 15.920],
  ["M9", 18.620, 43.920],
  ["M9", 18.620, 49.920],
  ["M9", 18.620, 55.920],
  ["M9", 8.620, 43.920],
  ["M9", 8.620, 49.920],
  ["M9", 8.620, 55.920],
  ["M9", 58.620, 43.920],
  ["M9", 58.620, 49.920],
  ["M9", 58.620, 55.920],
  ["M9", 48.620, 43.920],
  ["M9", 48.620, 49.920],
  ["M9", 48.620, 55.920],
  ["M9", 98.620, 43.920],
  ["M9", 98.620, 49.920],
  ["M9", 98.620, 55.920],
  ["M9", 88.620, 43.920],
  ["M9", 88.620, 49.920],
  ["M9", 88.620, 55.920],
  ["M9", 138.620, 43.920],
  ["M9", 138.620, 49.920],
  ["M9", 138.620, 55.920],
  ["M9", 128.620, 43.920],
  ["M9", 128.620, 49.920],
  ["M9", 128.620, 55.920],
  ["M9", 178.620, 43.920],
  ["M9", 178.620, 49.920],
  ["M9", 178.620, 55.920],
  ["M9", 168.620, 43.920],
  ["M9", 168.620, 49.920],
  ["M9", 168.620, 55.920],
  ["M9", 218.620, 43.920],
  ["M9", 218.620, 49.920],
  ["M9", 218.620, 55.920],
  ["M9", 208.620, 43.920],
  ["M9", 208.620, 49.920],
  ["M9", 208.620, 55.920],
  ["M9", 18.620, 83.920],
  ["M9", 18.620, 89.920],
  ["M9", 18.620, 95.920],
  ["M9", 8.620, 83.920],
  ["M9", 8.620, 89.920],
  ["M9", 8.620, 95.920],
  ["M9", 58.620, 83.920],
  ["M9", 58.620, 89.920],
  ["M9", 58.620, 95.920],
  ["M9", 48.620, 83.920],
  ["M9", 48.620, 89.920],
  ["M9", 48.620, 95.920],
  ["M9", 98.620, 83.920],
  ["M9", 98.620, 89.920],
  ["M9", 98.620, 95.920],
  ["M9", 88.620, 83.920],
  ["M9", 88.620, 89.920],
  ["M9", 88.620, 95.920],
  ["M9", 138.620, 83.920],
  ["M9", 138.620, 89.920],
  ["M9", 138.620, 95.920],
  ["M9", 128.620, 83.920],
  ["M9", 128.620, 89.920],
  ["M9", 128.620, 95.920],
  ["M9", 178.620, 83.920],
  ["M9", 178.620, 89.920],
  ["M9", 178.620, 95.920],
  ["M9", 168.620, 83.920],
  ["M9", 168.620, 89.920],
  ["M9", 168.620, 95.920],
  ["M9", 218.620, 83.920],
  ["M9", 218.620, 89.920],
  ["M9", 218.620, 95.920],
  ["M9", 208.620, 83.920],
  ["M9", 208.620, 89.920],
  ["M9", 208.620, 95.920],
  ["M9", 18.620, 123.920],
  ["M9", 18.620, 129.920],
  ["M9", 18.620, 135.920],
  ["M9", 8.620, 123.920],
  ["M9", 8.620, 129.920],
  ["M9", 8.620, 135.920],
  ["M9", 58.620, 123.920],
  ["M9", 58.620, 129.920],
  ["M9", 58.620, 135.920],
  ["M9", 48.620, 123.920],
  ["M9", 48.620, 129.920],
  ["M9", 48.620, 135.920],
  ["M9", 98.620, 123.920],
  ["M9", 98.620, 129.920],
  ["M9", 98.620, 135.920],
  ["M9", 88.620, 123.920],
  ["M9", 88.620, 129.920],
  ["M9", 88.620, 135.920],
  ["M9", 138.620, 123.920],
  ["M9", 138.620, 129.920],
  ["M9", 138.620, 135.920],
  ["M9", 128.620, 123.920],
  ["M9", 128.620, 129.920],
  ["M9", 128.620, 135.920],
  ["M9", 178.620, 123.920],
  ["M9", 178.620, 129.920],
  ["M9", 178.620, 135.920],
  ["M9", 168.620, 123.920],
  ["M9", 168.620, 129.920],
  ["M9", 168.620, 135.920],
  ["M9", 218.620, 123.920],
  ["M9", 218.620, 129.920],
  ["M9", 218.620, 135.920],
  ["M9", 208.620, 123.920],
  ["M9", 208.620, 129.920],
  ["M9", 208.620, 135.920]
]
sources.VSS = [
  ["M9", 33.620, 23.920],
  ["M9", 33.620, 29.920],
  ["M9", 33.620, 35.920],
  ["M9", 23.620, 23.920],
  ["M9", 23.620, 29.920],
  ["M9", 23.620, 35.920],
  ["M9", 73.620, 23.920],
  ["M9", 73.620, 29.920],
  ["M9", 73.620, 35.920],
  ["M9", 63.620, 23.920],
  ["M9", 63.620, 29.920],
  ["M9", 63.620, 35.920],
  ["M9", 113.620, 23.920],
  ["M9", 113.620, 29.920],
  ["M9", 113.620, 35.920],
  ["M9", 103.620, 23.920],
  ["M9", 103.620, 29.920],
  ["M9", 103.620, 35.920],
  ["M9", 153.620, 23.920],
  ["M9", 153.620, 29.920],
  ["M9", 153.620, 35.920],
  ["M9", 143.620, 23.920],
  ["M9", 143.620, 29.920],
  ["M9", 143.620, 35.920],
  ["M9", 193.620, 23.920],
  ["M9", 193.620, 29.920],
  ["M9", 193.620, 35.920],
  ["M9", 183.620, 23.920],
  ["M9", 183.620, 29.920],
  ["M9", 183.620, 35.920],
  ["M9", 233.620, 23.920],
  ["M9", 233.620, 29.920],
  ["M9", 233.620, 35.920],
  ["M9", 223.620, 23.920],
  ["M9", 223.620, 29.920],
  ["M9", 223.620, 35.920],
  ["M9", 33.620, 63.920],
  ["M9", 33.620, 69.920],
  ["M9", 33.620, 75.920],
  ["M9", 23.620, 63.920],
  ["M9", 23.620, 69.920],
  ["M9", 23.620, 75.920],
  ["M9", 73.620, 63.920],
  ["M9", 73.620, 69.920],
  ["M9", 73.620, 75.920],
  ["M9", 63.620, 63.920],
  ["M9", 63.620, 69.920],
  ["M9", 63.620, 75.920],
  ["M9", 113.620, 63.920],
  ["M9", 113.620, 69.920],
  ["M9", 113.620, 75.920],
  ["M9", 103.620, 63.920],
  ["M9", 103.620, 69.920],
  ["M9", 103.620, 75.920],
  ["M9", 153.620, 63.920],
  ["M9", 153.620, 69.920],
  ["M9", 153.620, 75.920],
  ["M9", 143.620, 63.920],
  ["M9", 143.620, 69.920],
  ["M9", 143.620, 75.920],
  ["M9", 193.620, 63.920],
  ["M9", 193.620, 69.920],
  ["M9", 193.620, 75.920],
  ["M9", 183.620, 63.920],
  ["M9", 183.620, 69.920],
  ["M9", 183.620, 75.920],
  ["M9", 233.620, 63.920],
  ["M9", 233.620, 69.920],
  ["M9", 233.620, 75.920],
  ["M9", 223.620, 63.920],
  ["M9", 223.620, 69.920],
  ["M9", 223.620, 75.920],
  ["M9", 33.620, 103.920],
  ["M9", 33.620, 109.920],
  ["M9", 33.620, 115.920],
  ["M9", 23.620, 103.920],
  ["M9", 23.620, 109.920],
  ["M9", 23.620, 115.920],
  ["M9", 73.620, 103.920],
  ["M9", 73.620, 109.920],
  ["M9", 73.620, 115.920],
  ["M9", 63.620, 103.920],
  ["M9", 63.620, 109.920],
  ["M9", 63.620, 115.920],
  ["M9", 113.620, 103.920],
  ["M9", 113.620, 109.920],
  ["M9", 113.620, 115.920],
  ["M9", 103.620, 103.920],
  ["M9", 103.620, 109.920],
  ["M9", 103.620, 115.920],
  ["M9", 153.620, 103.920],
  ["M9", 153.620, 109.920],
  ["M9", 153.620, 115.920],
  ["M9", 143.620, 103.920],
  ["M9", 143.620, 109.920],
  ["M9", 143.620, 115.920],
  ["M9", 193.620, 103.920],
  ["M9", 193.620, 109.920],
  ["M9", 193.620, 115.920],
  ["M9", 183.620, 103.920],
  ["M9", 183.620, 109.920],
  ["M9", 183.620, 115.920],
  ["M9", 233.620, 103.920],
  ["M9", 233.620, 109.920],
  ["M9", 233.620, 115.920],
  ["M9", 223.620, 103.920],
  ["M9", 223.620, 109.920],
  ["M9", 223.620, 115.920],
  ["M9", 33.620, 143.920],
  ["M9", 33.620, 149.920],
  ["M9", 33.620, 155.920],
  ["M9", 23.620, 143.920],
  ["M9", 23.620, 149.920],
  ["M9", 23.620, 155.920],
  ["M9", 73.620, 143.920],
  ["M9", 73.620, 149.920],
  ["M9", 73.620, 155.920],
  ["M9", 63.620, 143.920],
  ["M9", 63.620, 149.920],
  ["M9", 63.620, 155.920],
  ["M9", 113.620, 143.920],
  ["M9", 113.620, 149.920],
  ["M9", 113.620, 155.920],
  ["M9", 103.620, 143.920],
  ["M9", 103.620, 149.920],
  ["M9", 103.620, 155.920],
  ["M9", 153.620, 143.920],
  ["M9", 153.620, 149.920],
  ["M9", 153.620, 155.920],
  ["M9", 143.620, 143.920],
  ["M9", 143.620, 149.920],
  ["M9", 143.620, 155.920],
  ["M9", 193.620, 143.920],
  ["M9", 193.620, 149.920],
  ["M9", 193.620, 155.920],
  ["M9", 183.620, 143.920],
  ["M9", 183.620, 149.920],
  ["M9", 183.620, 155.920],
  ["M9", 233.620, 143.920],
  ["M9", 233.620, 149.920],
  ["M9", 233.620, 155.920],
  ["M9", 223.620, 143.920],
  ["M9", 223.620, 149.920],
  ["M9", 223.620, 155.920]
]

# ============================================================================
# epc_engine.bumps.toml: power feed points of the outline of 1.0 and 1.1
# ============================================================================

# 'make bumps' rewrites the sources from the bump map of the last floorplan.
[power]
# Feed points under the bumps of each rail (50 um apart, VSS in the middle of
# the VDD squares), as the floorplan writes them for this outline.
sources.VDD = [
  ["M9", 18.620, 13.580],
  ["M9", 18.620, 19.580],
  ["M9", 18.620, 25.580],
  ["M9", 8.620, 13.580],
  ["M9", 8.620, 19.580],
  ["M9", 8.620, 25.580],
  ["M9", 68.620, 13.580],
  ["M9", 68.620, 19.580],
  ["M9", 68.620, 25.580],
  ["M9", 58.620, 13.580],
  ["M9", 58.620, 19.580],
  ["M9", 58.620, 25.580],
  ["M9", 118.620, 13.580],
  ["M9", 118.620, 19.580],
  ["M9", 118.620, 25.580],
  ["M9", 108.620, 13.580],
  ["M9", 108.620, 19.580],
  ["M9", 108.620, 25.580],
  ["M9", 168.620, 13.580],
  ["M9", 168.620, 19.580],
  ["M9", 168.620, 25.580],
  ["M9", 158.620, 13.580],
  ["M9", 158.620, 19.580],
  ["M9", 158.620, 25.580],
  ["M9", 218.620, 13.580],
  ["M9", 218.620, 19.580],
  ["M9", 218.620, 25.580],
  ["M9", 208.620, 13.580],
  ["M9", 208.620, 19.580],
  ["M9", 208.620, 25.580],
  ["M9", 18.620, 63.580],
  ["M9", 18.620, 69.580],
  ["M9", 18.620, 75.580],
  ["M9", 8.620, 63.580],
  ["M9", 8.620, 69.580],
  ["M9", 8.620, 75.580],
  ["M9", 68.620, 63.580],
  ["M9", 68.620, 69.580],
  ["M9", 68.620, 75.580],
  ["M9", 58.620, 63.580],
  ["M9", 58.620, 69.580],
  ["M9", 58.620, 75.580],
  ["M9", 118.620, 63.580],
  ["M9", 118.620, 69.580],
  ["M9", 118.620, 75.580],
  ["M9", 108.620, 63.580],
  ["M9", 108.620, 69.580],
  ["M9", 108.620, 75.580],
  ["M9", 168.620, 63.580],
  ["M9", 168.620, 69.580],
  ["M9", 168.620, 75.580],
  ["M9", 158.620, 63.580],
  ["M9", 158.620, 69.580],
  ["M9", 158.620, 75.580],
  ["M9", 218.620, 63.580],
  ["M9", 218.620, 69.580],
  ["M9", 218.620, 75.580],
  ["M9", 208.620, 63.580],
  ["M9", 208.620, 69.580],
  ["M9", 208.620, 75.580],
  ["M9", 18.620, 113.580],
  ["M9", 18.620, 119.580],
  ["M9", 18.620, 125.580],
  ["M9", 8.620, 113.580],
  ["M9", 8.620, 119.580],
  ["M9", 8.620, 125.580],
  ["M9", 68.620, 113.580],
  ["M9", 68.620, 119.580],
  ["M9", 68.620, 125.580],
  ["M9", 58.620, 113.580],
  ["M9", 58.620, 119.580],
  ["M9", 58.620, 125.580],
  ["M9", 118.620, 113.580],
  ["M9", 118.620, 119.580],
  ["M9", 118.620, 125.580],
  ["M9", 108.620, 113.580],
  ["M9", 108.620, 119.580],
  ["M9", 108.620, 125.580],
  ["M9", 168.620, 113.580],
  ["M9", 168.620, 119.580],
  ["M9", 168.620, 125.580],
  ["M9", 158.620, 113.580],
  ["M9", 158.620, 119.580],
  ["M9", 158.620, 125.580],
  ["M9", 218.620, 113.580],
  ["M9", 218.620, 119.580],
  ["M9", 218.620, 125.580],
  ["M9", 208.620, 113.580],
  ["M9", 208.620, 119.580],
  ["M9", 208.620, 125.580]
]
sources.VSS = [
  ["M9", 43.620, 38.580],
  ["M9", 43.620, 44.580],
  ["M9", 43.620, 50.580],
  ["M9", 33.620, 38.580],
  ["M9", 33.620, 44.580],
  ["M9", 33.620, 50.580],
  ["M9", 93.620, 38.580],
  ["M9", 93.620, 44.580],
  ["M9", 93.620, 50.580],
  ["M9", 83.620, 38.580],
  ["M9", 83.620, 44.580],
  ["M9", 83.620, 50.580],
  ["M9", 143.620, 38.580],
  ["M9", 143.620, 44.580],
  ["M9", 143.620, 50.580],
  ["M9", 133.620, 38.580],
  ["M9", 133.620, 44.580],
  ["M9", 133.620, 50.580],
  ["M9", 193.620, 38.580],
  ["M9", 193.620, 44.580],
  ["M9", 193.620, 50.580],
  ["M9", 183.620, 38.580],
  ["M9", 183.620, 44.580],
  ["M9", 183.620, 50.580],
  ["M9", 243.620, 38.580],
  ["M9", 243.620, 44.580],
  ["M9", 243.620, 50.580],
  ["M9", 233.620, 38.580],
  ["M9", 233.620, 44.580],
  ["M9", 233.620, 50.580],
  ["M9", 43.620, 88.580],
  ["M9", 43.620, 94.580],
  ["M9", 43.620, 100.580],
  ["M9", 33.620, 88.580],
  ["M9", 33.620, 94.580],
  ["M9", 33.620, 100.580],
  ["M9", 93.620, 88.580],
  ["M9", 93.620, 94.580],
  ["M9", 93.620, 100.580],
  ["M9", 83.620, 88.580],
  ["M9", 83.620, 94.580],
  ["M9", 83.620, 100.580],
  ["M9", 143.620, 88.580],
  ["M9", 143.620, 94.580],
  ["M9", 143.620, 100.580],
  ["M9", 133.620, 88.580],
  ["M9", 133.620, 94.580],
  ["M9", 133.620, 100.580],
  ["M9", 193.620, 88.580],
  ["M9", 193.620, 94.580],
  ["M9", 193.620, 100.580],
  ["M9", 183.620, 88.580],
  ["M9", 183.620, 94.580],
  ["M9", 183.620, 100.580],
  ["M9", 243.620, 88.580],
  ["M9", 243.620, 94.580],
  ["M9", 243.620, 100.580],
  ["M9", 233.620, 88.580],
  ["M9", 233.620, 94.580],
  ["M9", 233.620, 100.580],
  ["M9", 43.620, 138.580],
  ["M9", 43.620, 144.580],
  ["M9", 43.620, 150.580],
  ["M9", 33.620, 138.580],
  ["M9", 33.620, 144.580],
  ["M9", 33.620, 150.580],
  ["M9", 93.620, 138.580],
  ["M9", 93.620, 144.580],
  ["M9", 93.620, 150.580],
  ["M9", 83.620, 138.580],
  ["M9", 83.620, 144.580],
  ["M9", 83.620, 150.580],
  ["M9", 143.620, 138.580],
  ["M9", 143.620, 144.580],
  ["M9", 143.620, 150.580],
  ["M9", 133.620, 138.580],
  ["M9", 133.620, 144.580],
  ["M9", 133.620, 150.580],
  ["M9", 193.620, 138.580],
  ["M9", 193.620, 144.580],
  ["M9", 193.620, 150.580],
  ["M9", 183.620, 138.580],
  ["M9", 183.620, 144.580],
  ["M9", 183.620, 150.580],
  ["M9", 243.620, 138.580],
  ["M9", 243.620, 144.580],
  ["M9", 243.620, 150.580],
  ["M9", 233.620, 138.580],
  ["M9", 233.620, 144.580],
  ["M9", 233.620, 150.580]
]

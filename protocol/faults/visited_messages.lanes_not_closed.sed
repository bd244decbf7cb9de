# expect: batch accepted while the bitmap is zeroed
s/!tiles\[t\]\.open & TileIdle(t)/TileIdle(t)/

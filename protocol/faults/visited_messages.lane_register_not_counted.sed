# expect: bank test meets the clear
s/!tiles\[t\]\.open & TileIdle(t)/!tiles[t].open \& tiles[t].occupancy = 0/

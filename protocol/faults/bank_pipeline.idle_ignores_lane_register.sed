# expect: batch retired after the zeroing that followed its acceptance
s/return !unit\.tiles\[t\]\.entering_valid & unit\.tiles\[t\]\.occupancy = 0;/return unit.tiles[t].occupancy = 0;/

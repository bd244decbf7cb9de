# expect: deadlock
s/tiles\[t\]\.credits\[b\] := tiles\[t\]\.credits\[b\] + 1;//
/^-- Check that a tile's credits/,$d

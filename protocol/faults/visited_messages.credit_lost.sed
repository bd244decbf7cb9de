# expect: credits are conserved
s/tiles\[t\]\.credits\[b\] := tiles\[t\]\.credits\[b\] + 1;//

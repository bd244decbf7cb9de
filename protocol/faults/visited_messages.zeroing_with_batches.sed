# expect: bitmap differs from the emitted vertices at the clear|bank test meets the clear|batch retired after the zeroing
s/^  & forall t: Tile do TileIdle(t) end$/  \& true/

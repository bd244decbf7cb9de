# expect: answer ahead of an older survivor of the bank
/^    & !OlderIn(t, position, l, /d

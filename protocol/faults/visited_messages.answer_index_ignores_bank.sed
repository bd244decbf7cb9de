# expect: answer read for another survivor|deadlock
/^function AnswerIndex/,/^end;/{s/      if BankOf(tiles\[t\]\.slots\[s\]\.lanes\[l\]\.vertex) = b then/      if true then/}

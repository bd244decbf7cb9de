# expect: request written to a full queue
s/^  CREDITS: 2;/  CREDITS: 3;/

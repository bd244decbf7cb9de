# expect: deadlock
s/^  ANSWER_DEPTH: 3;/  ANSWER_DEPTH: 1;/

# expect: two channels of one tile write one queue in one cycle|request sent without a credit
s/if before\.slots\[first\]\.lanes\[l\]\.state = Waiting & !OlderIn(before, first, l, Waiting) then/if before.slots[first].lanes[l].state = Waiting then/

# expect: answer for a survivor not waiting for one
/^rule "core reset"/,/^end;/{/ClearAnswer(unit\.spine\.group_output);/d}

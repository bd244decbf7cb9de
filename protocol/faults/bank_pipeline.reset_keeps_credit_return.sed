# expect: credits are conserved|credit returned to a full counter
/^rule "core reset"/,/^end;/{/unit\.spine\.credit_return\[t\] := false;/d}

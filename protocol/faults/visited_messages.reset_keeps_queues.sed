# expect: credits are conserved|credit returned to a full counter
/^rule "core reset"/,/^end;/{/ClearQueue(queues\[t\]\[b\]);/d}

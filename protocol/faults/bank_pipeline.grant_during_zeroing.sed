# expect: response new flag differs from the bit before the request
s/(offer = CHOICES | phase = Running)/(offer = CHOICES | phase != Draining)/

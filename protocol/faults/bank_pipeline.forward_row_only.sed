# expect: response new flag differs from the bit before the request
s/forward := select\.row = request\.row & select\.bit = request\.bit;/forward := select.row = request.row;/

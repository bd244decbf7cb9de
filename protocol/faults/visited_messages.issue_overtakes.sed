# expect: bank tests a request ahead of an older one
/^    & !OlderWaiting/d

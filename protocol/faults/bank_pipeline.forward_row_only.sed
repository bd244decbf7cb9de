# expect: response new flag differs from the bit before the request
s/unit\.spine\.select\.forward := before\.spine\.select\.vertex = before\.spine\.grant\.vertex;/unit.spine.select.forward := RowOf(before.spine.select.vertex) = RowOf(before.spine.grant.vertex);/

# expect: answer reaches another tile
s/unit\.spine\.response\.tile := before\.spine\.select\.tile;/unit.spine.response.tile := before.spine.priority;/

# Lane row-mask change

error "eco: the row-mask change is not scripted yet, so the lane stays at its base revision"

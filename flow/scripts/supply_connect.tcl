# cells that repair and the tree add after the grid get their supply pins here
global_connect

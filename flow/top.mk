# clock tree, routing and layout of the top

# Path group whose endpoints do not exist
lappend path_groups [list id z.none kind group type {} \
    label "Registers that the design does not have" \
    to {pins {u_back.u_nowhere.*/D}}]

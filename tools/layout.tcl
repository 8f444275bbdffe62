# laypnr settings for every layout stage, sourced by the flow's set-up through LAYOUT_HOOK

# high effort took placed setup on iru from -124 ps to -63 ps for the same time
set_effort high

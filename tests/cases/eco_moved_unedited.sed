# a moved cell that the ECO did not edit
$a moved eco_case_unedited

a4119612f9913bca7b0788621add64e0496da948a3362980efe6fb130ac89731  build/korat_shr/7_eco.odb (release 1.3, commit e957600)
